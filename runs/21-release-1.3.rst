=============================
Run 21: release 1.3 signed off
=============================

Run 21 is the second release run of release 1.3, commit 2b2bc0d. The
commit is release 1.3's first release commit (7355687, run 20) with one
change: the plain SDC of the views. Run 20 failed only on the planted
fault of the own check ``sdc-equivalence``, because that check failed on
the clean layout. The plain SDC named one reference register for all three
corners, chosen nearest the mean clock arrival at all of them, while each
mode file takes the register nearest the mean at the corner it times. On
this tree no register lay within 2 ps of the mean at all three, and the
fast figures moved by up to 2.9 ps.

The fix is at the cause. ``scripts/hand_off_sdc.tcl`` now writes one
plain SDC for each mode at each corner, in an OpenROAD session with that
corner alone, so each file names exactly the register that the mode file
takes at its corner. ``sdc-equivalence`` compares all three corners in
both modes and allows 0.1 ps, the last digit of its tables, where it
allowed 2.0 ps. ``scripts/timing_compare.py`` compares the figures in
whole tenths of a picosecond, since a floating-point difference equal to
the tolerance could fall on either side of it (29 figures of run 20 at
exactly 2.0 ps had counted as over). The planted fault now moves an
output delay in the slow file of the function mode. The layout, the RTL,
the bench and the constraints are unchanged.

On the candidate build before the commit, the check passed with every
one of its 42,690 figures equal, and with the planted delay it failed
(``sdc-equivalence FAIL: 1 figures differ by more than 0.1 ps``).

A clean clone of 2b2bc0d was laid next to the locked limits, with
``build/`` linked to an empty folder, and one invocation

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

rebuilt the layout from the RTL (8 threads), ran the parasitics group
alone for the port-parasitics check, then the sign-off command with the
release bars (``-j 8``), the own checks and the field run on the RTL.
It took 154 minutes and exited with status 0.

Sign-off
========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  bench        13 of 13 items passed, 115 s
   PASS  lvs          10 of 10 items passed, 532 s
   PASS  power        3 of 3 items passed, 584 s
   PASS  slack        39 of 39 items passed, 868 s
   PASS  routing      6 of 6 items passed, 964 s
   PASS  ir           2 of 2 items passed, 1036 s
   PASS  gatesim      20 of 20 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1397 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 1018 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdi: 32 passed; not applicable: frozen, levels

(excerpt; every other check passed too). Release 1.3 is signed off.
Every figure of the report equals run 20's apart from the bench's
simulation time, 30.0 s here and 37.4 s in run 20 on a more heavily loaded
machine. The record check compared the run with ``runs/signoff.csv`` of
run 20, and every figure lay within 2%, so the record was not renewed.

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
   liberty-match PASS: 315 figures within 50 ps          (slow, typ and fast)
   port-parasitics PASS: 42690 figures in 6 comparisons within 10.0 ps
   slow/func: 7132 figures, largest difference none, block setup 0.5143/0.5143 hold 0.1467/0.1467 ns
   fast/func: 7132 figures, largest difference none, block setup 2.3466/2.3466 hold 0.0370/0.0370 ns
   sdc-equivalence PASS: 42690 figures in 6 comparisons within 0.1 ps
   column slow func PASS   (and fast func, slow shift, fast shift)
   BENCH PASS   (field run, RTL: 65376 of 65376 bytes)

Sameness with run 20
====================

Compared file by file with run 20's build: the final database and netlist
of the ECO stage, the global-route database, the GDS with its dates
cleared, the LEF, and the Liberty and SPEF views are equal. The worst
paths are therefore those of ``runs/20-worst-paths.txt``.

Field run on the release netlist
================================

``make bench-field-netlist`` (2 threads), outside ``make signoff`` and
started once the ECO stage had written the final netlist:

.. code-block:: text

   epoch 0: 65376 of 65376 bytes, complete
   FIGURE cycles 1833690
   BENCH PASS

It took 83 minutes, exit 0.
