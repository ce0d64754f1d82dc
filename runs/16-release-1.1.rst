====================
Run 16: release 1.1
====================

Run 16 is the release run of release 1.1, commit 18a78e2. It follows
release 1.0 (run 15), whose sign-off failed one planted fault of the
project's own port-parasitics check. Commit 18a78e2 gives that check its
own copy of the sign-off command's extraction, and changes nothing that a
flow stage reads.

A clean clone of 18a78e2 was laid next to the locked limits, with
``build/`` linked to an empty folder, and one invocation

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

rebuilt the layout from the RTL (synthesis, floorplan, placement, clock
tree, routing, the final database, the ECO stage and the views, 8
threads), ran the parasitics group alone for the port-parasitics check,
then the sign-off command with the release bars (``-j 8``), the own checks
and the field run on the RTL. It took 145 minutes and exited 0.

The sign-off command passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 219 s
   PASS  slack        39 of 39 items passed, 220 s
   PASS  routing      6 of 6 items passed, 329 s
   PASS  lvs          10 of 10 items passed, 407 s
   PASS  clocks       10 of 10 items passed, 512 s
   PASS  drc          3 of 3 items passed, 562 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  gatesim      20 of 20 items passed, 786 s
   PASS  mutants      2 of 2 items passed, 936 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       12 of 12 items passed, 1038 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdi: 32 passed; not applicable: frozen, levels

(excerpt; the other 18 checks passed too). The planted fault that failed
in run 15 now fails its check and passes without the fault:

.. code-block:: text

   pass port_net_resistance_in_views: the command exited with 2 and printed 'port-parasitics FAIL'

The record check compared the run with ``runs/signoff.csv``, which holds
the figures of run 15's clean build. Every figure of the two sign-off
reports is equal; only the bench's simulation time differs (33.0 s in run
15, 36.4 s here, with the flow's other checks running beside it).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 16)
     - Value
   * - Setup, func, slow
     - +0.576 ns
   * - Hold, func, fast
     - +0.069 ns
   * - Scan shift, setup at slow and hold at fast
     - +2.678 ns, +0.070 ns
   * - Worst SRAM input slew, slow (limit 0.5952 ns)
     - 0.442 ns
   * - Worst clock slew at a register, typical (limit 150 ps)
     - 80 ps
   * - Placed cells, cell area
     - 22,189, 424,372 um2
   * - Static IR drop, VSS and VDD
     - 0.152%, 0.140%
   * - Power on the workload, typical
     - 15.2 mW
   * - Mutants (all, control), coverage (lines, branches)
     - 90%, 90%; 99.6%, 98.8%

The own checks and the field run on the RTL of the same invocation passed:

.. code-block:: text

   scan-shift PASS: 8 chains, lengths 413 413 413 413 413 413 413 409
   x-check PASS
   clock-tree slow func PASS   (and slow shift, typ and fast in both modes)
   abutment PASS: 26 registered pairs
   lef-offsets PASS: 196 signal pins on their edges, 28 north and south pairs at equal offsets (outline 971.04 by 1456.56 um)
   no-topmetal2 PASS: no shape on layer 134 under tdi (67 child cells, 209 cells in all)
   liberty-match PASS: 315 figures within 50 ps          (slow, typ and fast)
   port-parasitics PASS: 42006 figures in 6 comparisons within 10.0 ps
   sdc-equivalence PASS: 28004 figures in 4 comparisons within 2.0 ps
   column slow func: 78 pins timed across 3 abutments, worst setup 2.0880 ns, worst hold 1.2968 ns
   column fast func: 78 pins timed across 3 abutments, worst setup 3.1892 ns, worst hold 0.4328 ns
   column slow func PASS   (and fast func, slow shift, fast shift)
   clock-slew not applicable: no file in constraints/ sets set_max_transition on clock paths (4 files searched)
   BENCH PASS   (field run, RTL: 65376 of 65376 bytes, 1,833,690 clocks)

``clock-slew`` is not applicable because no constraint limits the clock
slew; the sign-off command's ``clocks`` check judges the slew against the
specification's 150 ps.

Sameness with runs 14 and 15
============================

The layout equals run 15's, and so run 14's. Compared file by file with
run 15's build: the synthesized netlist, the databases up to the clock
tree, both final netlists, the router's violation count at every pass,
and every view (GDS with dates cleared, LEF, Liberty and SPEF at three
corners, plain SDC, pin order) are equal; the global-route database
differs in 371 bytes with the same wire length and overflow figures
(it did between runs 14 and 15 as well). Every result file of the own
checks (``build/checks``) equals run 15's byte for byte. ``make
pictures`` on this build drew the committed pictures in ``runs/`` byte for
byte again.

Column without the derate
=========================

``make column CHECK_COLUMN_DERATE=0 CHECKS=build/checks_noderate`` on this
build, for the comparison with the Liberty models in the integration
notes:

.. code-block:: text

   column slow func: 78 pins timed across 3 abutments, worst setup 2.3165 ns, worst hold 1.5262 ns
   column fast func: 78 pins timed across 3 abutments, worst setup 3.2901 ns, worst hold 0.5303 ns
   column slow shift: 78 pins timed across 3 abutments, worst setup 8.0615 ns, worst hold 1.5262 ns
   column fast shift: 78 pins timed across 3 abutments, worst setup 9.0351 ns, worst hold 0.5303 ns

Its four tables equal run 14's from the same command byte for byte.

Record
======

``signoff run signoff/tdi.toml -j 8 --record --out build/signoff/record``
on this build, after the release invocation (the sign-off command refuses
``--record`` beside ``--release``):

.. code-block:: text

   PASS  faults       7 of 7 items passed, 96 s
         note: 5 faults are planted only at a release
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdi: 31 passed; not applicable: frozen, levels, record

The ``runs/signoff.csv`` that it wrote equals the committed one (run 15's)
byte for byte, so the record in ``runs/`` is this run's as well.

Field run on the release netlist
================================

``make bench-field-netlist`` (the kit's cell models with 100 ps on each
flop output, 4 threads), outside ``make signoff`` and started once the ECO
stage had written the final netlist, on this build's final netlist:

.. code-block:: text

   epoch 0: 65376 of 65376 bytes, complete
   FIGURE cycles 1833690
   BENCH PASS
   - Verilator: $finish at 16ms; walltime 3856.852 s; speed 4.052 us/s

The whole target took 71 minutes with the compilation, beside the sign-off
run and the record run.
