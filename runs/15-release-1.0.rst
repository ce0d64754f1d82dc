====================
Run 15: release 1.0
====================

Run 15 is the release run of release 1.0. A clean clone of commit
221a5d4 was laid next to the locked limits, with an empty ``build/``, and
``make signoff SIGNOFF_ARGS="--release --record"`` rebuilt the layout from
the RTL: synthesis, floorplan, placement, clock tree, routing, the final
database, the ECO stage and the views (8 threads). The sign-off command
refused the two flags together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was therefore written by a sign-off run of its own on that build
(``signoff run signoff/tdi.toml -j 8 --record``), which passed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdi: 31 passed; not applicable: frozen, levels, record

Commit 0bd138c adds that ``runs/signoff.csv`` to 221a5d4 and changes nothing
else that the flow reads (its other changes are documents and run
records). The clone was moved to it, and ``make signoff
SIGNOFF_ARGS=--release`` ran in the same build. Every flow stage found its
inputs unchanged, so the layout is the clean build's. The sign-off command
failed two of the project's planted faults, and passed every other check:

.. code-block:: text

   FAIL  faults       10 of 12 items passed, 816 s
         error port_net_resistance_in_views: the command fails without the fault: make[1]: *** [scripts/checks.mk:92: port-parasitics] Error 1
         fail abutting_net_resistance: the command exited with 0 and did not print 'column slow func FAIL'
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tdi (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The port-parasitics check read the sign-off command's extraction from the
run's own output folder, which a fault's copy of the build does not carry.
The column fault scaled the 30-ohm resistor of ``cfg_valid_o``'s net by 100,
which no longer breaks an abutment with 2.1 ns of setup slack behind a
``sg13g2_buf_4``. Commit de357c1 runs the parasitics group alone into
``build/port_signoff`` ahead of the sign-off run, points the check and its
fault there, and scales the column fault by 100,000. The own checks and the
field run of that invocation all passed. The clone was moved to de357c1
(changes to the Makefile, ``scripts/checks.mk`` and ``signoff/tdi.toml``
only, none of them read by a flow stage), and ``make signoff
SIGNOFF_ARGS=--release`` ran again on the same build.

The second release run fixed the column fault and failed the port fault
again, in the same way:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   ERROR faults       11 of 12 items passed, 949 s
         error port_net_resistance_in_views: the command fails without the fault: make[1]: *** [scripts/checks.mk:92: port-parasitics] Error 1
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL tdi (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The design is therefore not signed off. Every check of the design passed;
the one miss is the planted fault of the project's own port-parasitics
check, whose clean run fails inside the sign-off command's copy of the
project although every file it reads is listed under ``needs`` and the
check passes in the build itself. Its log lay in the copy, which the
command removes, and the cause was not found in this session. It stood in
``signoff/pending``.

Later finding (run of the faults group alone on this build, the next
session): the sign-off command's copy of the project for a fault holds only
``report.json`` of ``build/port_signoff``, a folder with a report of its
own, and none of its layout or SPEF, although ``needs`` names them. The
next commit copies them to ``build/signoff_extraction`` for the check; with
that, the same trial passed the fault and its clean run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 15)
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

The field run on the release netlist (``make bench-field-netlist``, the
kit's cell models with 100 ps on each flop output) passed:

.. code-block:: text

   epoch 0: 65376 of 65376 bytes, complete
   FIGURE cycles 1833690
   BENCH PASS
   - Verilator: $finish at 16ms; walltime 3775.059 s; speed 4.143 us/s

The own checks and the field run on the RTL of the same invocation passed:

.. code-block:: text

   scan-shift PASS: 8 chains, lengths 413 413 413 413 413 413 413 409
   x-check PASS
   clock-tree slow func PASS   (and slow shift, typ and fast in both modes)
   abutment PASS: 26 registered pairs
   lef-offsets PASS: 196 signal pins on their edges, 28 north and south pairs at equal offsets
   no-topmetal2 PASS: no shape on layer 134 under tdi
   liberty-match PASS: 315 figures within 50 ps          (slow, typ and fast)
   port-parasitics PASS: 42006 figures in 6 comparisons within 10.0 ps
   sdc-equivalence PASS: 28004 figures in 4 comparisons within 2.0 ps
   column slow func: 78 pins timed across 3 abutments, worst setup 2.0880 ns, worst hold 1.2968 ns
   column slow func PASS   (and fast func, slow shift, fast shift)
   clock-slew not applicable: no file in constraints/ sets set_max_transition on clock paths
   BENCH PASS   (field run, RTL)
   make signoff exit 2   (the sign-off command's FAIL on the planted fault)

The layout picture and the placement picture in ``runs/`` are this run's.

The layout equals run 14's: the flow's final report, the router's
violation count at every pass and the views are identical (``rebuilt``
compares the views committed from run 14 with the release build's).
