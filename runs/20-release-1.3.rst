=====================
Run 20: release 1.3
=====================

Run 20 is the release run of release 1.3, commit 7355687. The commit
carries the spare clusters, the reset tree, the decoupling pass, the SRAM
rule and the ECO stage's capacitance rule of run 19, the Liberty views of
run 19's build after its ECO fix, and the record of run 19's first build.
The RTL and the constraints are release 1.2's. The testbench checks the
exact byte count after each restart and reads back the deinterleaver's
words through BIST.

A clean clone of 7355687 was laid next to the locked limits, with
``build/`` linked to an empty folder, and one invocation

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

rebuilt the layout from the RTL (8 threads), ran the parasitics group
alone for the port-parasitics check, then the sign-off command with the
release bars (``-j 8``), the own checks and the field run on the RTL.
It took 135 minutes and exited with status 2, from the sign-off command
and from one own check.

Sign-off
========

The sign-off command failed on one item of one check:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  slack        39 of 39 items passed, 135 s
   PASS  clocks       10 of 10 items passed, 293 s
   PASS  lvs          10 of 10 items passed, 404 s
   PASS  drc          3 of 3 items passed, 722 s
   PASS  power        3 of 3 items passed, 792 s
   PASS  routing      6 of 6 items passed, 949 s
   PASS  gatesim      20 of 20 items passed, 1048 s
   PASS  mutants      2 of 2 items passed, 1219 s
   ERROR faults       11 of 12 items passed, 809 s
         error output_delay_in_plain_sdc: the command fails without the fault: make[1]: *** [scripts/checks.mk:139: sdc-equivalence] Error 1
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tdi (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

(excerpt; the other checks passed too). The planted fault
``output_delay_in_plain_sdc`` changes an output delay in the plain SDC and
expects the own check ``sdc-equivalence`` to catch it. That check must
first pass on the clean design, and on this layout it fails:

.. code-block:: text

   fast/func: 7132 figures, largest difference -2.9 ps at bist_bm_i[11] setup, block setup 2.3466/2.3494 hold 0.0370/0.0396 ns
   fast/shift: 7132 figures, largest difference -2.9 ps at bist_addr_i[6] setup, block setup 4.2393/4.2422 hold 0.0370/0.0396 ns
   sdc-equivalence FAIL: 777 figures differ by more than 2.0 ps or are missing

The plain SDC names one reference register for all three corners, the one
whose arrival lies nearest the mean at all of them, where a mode file
takes the one nearest the mean at the corner that it times. On this clock
tree the plain SDC's register arrives 2.5 to 2.9 ps off at fast, so every
port figure at fast moves by that much, against the 2.0 ps that the check
allows (run 06 saw under 1 ps). At slow 29 figures fail at exactly
2.0 ps, since the check compares four-decimal figures in floating point.
Release 1.2's tree gave at most 1.5 ps. Release 1.3 is therefore not
signed off, and both items stand in ``signoff/pending``.

The record check compared the run with ``runs/signoff.csv`` from run 19's
first build, and every figure lay within 2%. Every figure of the report
equals that of run 19's whole sign-off after the ECO fix, apart from the
bench's simulation time (35.9 s there, 37.4 s here).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 20)
     - Release 1.3
     - Release 1.2 (run 18)
   * - Setup, func, slow
     - +0.514 ns
     - +0.552 ns
   * - Hold, func, fast
     - +0.037 ns
     - +0.018 ns
   * - Scan shift, setup at slow and hold at fast
     - +3.874 ns, +0.037 ns
     - +2.650 ns, +0.077 ns
   * - Power on the workload, typical
     - 11.23 mW
     - 10.46 mW
   * - Clock slew at the registers, typical
     - 85 ps
     - 97 ps
   * - Port skew
     - 0.223 ns
     - 0.187 ns
   * - Worst SRAM input slew, slow
     - 0.384 ns
     - 0.432 ns
   * - Static IR drop
     - 0.106%
     - 0.073%
   * - Cells placed, cell area
     - 22,368, 399,620 um2
     - 21,713, 387,926 um2
   * - Mutants, coverage
     - 93% and 90%, 99.6% and 98.8%
     - 90% and 90%, 99.6% and 98.8%
   * - Bench simulation
     - 37.4 s
     - 39.0 s

Short excerpts of the worst paths are in ``runs/20-worst-paths.txt``
(``scripts/worst_paths.py``). The worst setup path runs from copy 4 of the
phase select into ACS row 11. The worst hold path, in both modes, runs
from ``bist_en_i`` into ``u_bist/enable_q``. The worst setup path in shift
runs from the lockup latch of chain 5 to ``scan_out_o[5]``.

Own checks
==========

The own checks and the field run on the RTL of the same invocation:

.. code-block:: text

   scan-shift PASS: 8 chains, lengths 425 417 420 420 415 416 424 420
   x-check PASS
   slow func: 3365 registers, latency 1.323 to 1.860 ns, mean 1.552, skew 0.537 ns, maximum insertion 1.860 ns
   clock-tree slow func PASS   (and slow shift, typ and fast in both modes)
   slow func: 3337 sinks (3337 register resets), 479 buffers in 4 levels, fanout at most 8, worst slew 0.206 ns at u_survivor/u_engine1/entries\[65\]$_DFF_PN0_/RESET_B
   reset-tree slow func PASS   (and slow shift, typ func)
   spares: 57 clusters, 456 gates (2.10% of 21741 logic cells), 570 do-not-touch
   spares: worst logic cell 99.6 um from a cluster centre (hold8576)
   spare-cells PASS
   abutment PASS: 26 registered pairs
   lef-offsets PASS: 196 signal pins on their edges, 28 north and south pairs at equal offsets (outline 971.04 by 1456.56 um)
   no-topmetal2 PASS: no shape on layer 134 under tdi (70 child cells, 212 cells in all)
   liberty-match PASS: 315 figures within 50 ps          (slow, typ and fast)
   port-parasitics PASS: 42690 figures in 6 comparisons within 10.0 ps
   sdc-equivalence FAIL: 777 figures differ by more than 2.0 ps or are missing
   column slow func: 78 pins timed across 3 abutments, worst setup 1.9838 ns, worst hold 1.1550 ns
   column fast func: 78 pins timed across 3 abutments, worst setup 3.1771 ns, worst hold 0.3891 ns
   column slow func PASS   (and fast func, slow shift, fast shift)
   clock-slew not applicable: no file in constraints/ sets set_max_transition on clock paths (4 files searched)
   BENCH PASS   (field run, RTL: 65376 of 65376 bytes)

The result of every own check (``build/checks``, logs and tables) equals
that of run 19's build after its ECO fix. Only build objects and the date
lines of the checks' own extractions differ.

Sameness with run 19's build
============================

Compared file by file with run 19's build after its ECO fix: the
synthesized netlist, the databases of the tree stage, global route,
detailed route and the final stage, the ECO's final database and netlist,
and every view (GDS with dates cleared, LEF, Liberty and SPEF at three
corners, plain SDC of both modes) are equal. This time the global-route
database is equal as well.

Record
======

``signoff run signoff/tdi.toml -j 8 --record --only lock,design,bench,size,placement,routing,parasitics,power,slack,constrained,exceptions,sdc``
on this build, after the release invocation (the sign-off command refuses
``--record`` beside ``--release``), passed its 12 groups and wrote
``runs/signoff.csv``. Against run 19's first build, the record now carries
setup +0.514 ns (was +0.517), hold +0.037 ns (0.037), power 11.232 mW
(11.232), cell area 399,620 um2 (399,616) and wire length 1,284,630 um
(1,284,410).

Field run on the release netlist
================================

``make bench-field-netlist`` (the kit's cell models with 100 ps on each
flop output, 2 threads), outside ``make signoff`` and started once the ECO
stage had written the final netlist, on this build's final netlist:

.. code-block:: text

   run field: 304950 stimulus lines, 65376 expected bytes in 1 epochs, channel 0, period 8.510 ns
   epoch 0: 65376 of 65376 bytes, complete
   FIGURE cycles 1833690
   BENCH PASS

It took 73 minutes, exit 0.
