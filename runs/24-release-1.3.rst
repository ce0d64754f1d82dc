==============================
Run 24: release 1.3 signed off
==============================

Run 24 is the release run of release 1.3 at commit d180cf1. Against
run 21 (2b2bc0d) the commit changes the constraints of shift mode alone:
``rst_ni`` is timed against ``clk`` there, with an input delay of 0.0 to
3.8 ns, in place of the function mode's bound and hold exception, since
test mode bypasses the reset synchroniser (run 23). The sign-off
configurations give ``rst_ni`` that window in shift mode, and
``runs/signoff.csv`` was renewed from run 23. The RTL, the flow, the
function mode's constraints and the flow's constraints are unchanged.

A clean clone of d180cf1 was laid next to the locked limits, with
``build/`` linked to an empty folder, and one invocation

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

rebuilt the layout from the RTL (8 threads), ran the parasitics group
alone for the port-parasitics check, then the sign-off command with the
release bars (``-j 8``), the own checks and the field run on the RTL.
It took 100 minutes and exited with status 0. The release run of release
1.3.1 (run 25) ran beside it on the same machine.

Sign-off
========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  crossings    4 of 4 items passed, 63 s
   PASS  slack        42 of 42 items passed, 83 s
   PASS  clocks       10 of 10 items passed, 154 s
   PASS  sdc          20 of 20 items passed, 156 s
   PASS  drc          3 of 3 items passed, 457 s
   PASS  lvs          10 of 10 items passed, 653 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  gatesim      20 of 20 items passed, 855 s
   PASS  mutants      2 of 2 items passed, 956 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 682 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdi: 32 passed; not applicable: frozen, levels

(excerpt; every other check passed too). Release 1.3 is signed off at
d180cf1. The slack check has 42 items, three more than in run 21: the
removal of shift mode at each corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Shift mode, from ``rst_ni``
     - Run 24
     - Run 21
   * - recovery, slow
     - +12.585 ns against ``clk``
     - +5.435 ns against the 8.51 ns bound (run 23's reading of the
       old constraints on this layout)
   * - removal, fast
     - +0.195 ns, at ``u_reset_sync/release_q[0]``
     - not checked
   * - port skew over the registers on port paths, slow
     - 0.311 ns over 3,365 registers (limit 0.6 ns)
     - 0.223 ns over the 162 registers of the data ports

Every other figure of the report equals run 21's: setup +0.514 ns at
slow, hold +0.037 ns at fast, shift setup +3.874 ns, power 11.232 mW, IR
drop 0.106%, function-mode recovery +5.173 ns and removal +0.650 ns, and
the same mutants and coverage. The bench's simulation took 23.0 s (30.0 s
in run 21).

Own checks
==========

.. code-block:: text

   scan-shift PASS: 8 chains, lengths 425 417 420 420 415 416 424 420
   x-check PASS
   clock-tree slow func PASS   (and slow shift, typ and fast in both modes)
   reset-tree slow func PASS   (and slow shift, typ func)
   spare-cells PASS
   abutment PASS: 26 registered pairs
   lef-offsets PASS: 196 signal pins on their edges, 28 north and south pairs at equal offsets (outline 971.04 by 1456.56 um)
   no-topmetal2 PASS: no shape on layer 134 under tdi (70 child cells, 212 cells in all)
   liberty-match PASS: 315 figures within 50 ps          (slow, typ and fast; worst 24 ps)
   port-parasitics PASS: 42693 figures in 6 comparisons within 10.0 ps
   sdc-equivalence PASS: 42693 figures in 6 comparisons within 0.1 ps
   column slow func: 78 pins timed across 3 abutments, worst setup 1.9838 ns, worst hold 1.1550 ns
   column slow func PASS   (and fast func, slow shift, fast shift)
   BENCH PASS   (field run, RTL)

The port and SDC comparisons hold three figures more than in run 21, the
timed ``rst_ni`` of shift mode.

Sameness
========

Compared file by file with run 23's build of febf918: the global-route
database, the final database of the flow and of the ECO stage, the ECO's
netlist, and every view (GDS, LEF, Liberty, SPEF, the six plain SDC
files) are equal. The committed LEF and Liberty views equal the rebuilt
ones (``rebuilt``), as they did in run 21, so the layout is release 1.3's
of runs 20 and 21, and its worst paths are ``runs/20-worst-paths.txt``.

Field run on the release netlist
================================

``make bench-field-netlist`` (the kit's cell models with 100 ps on each
flop output), outside ``make signoff``, on run 23's build, whose ECO
netlist equals run 24's byte for byte:

.. code-block:: text

   run field: 304950 stimulus lines, 65376 expected bytes in 1 epochs, channel 0, period 8.510 ns
   epoch 0: 65376 of 65376 bytes, complete
   FIGURE cycles 1833690
   BENCH PASS

The simulation took 52 minutes, exit 0.
