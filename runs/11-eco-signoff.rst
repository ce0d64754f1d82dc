=============================================
Run 11: clean ``make signoff`` with the ECO
=============================================

Run 11 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean
clone of commit 47619f1: the flow of run 06 with the ECO on the routed
database (``flow/eco.tcl``). Synthesis to the detailed route repeated run
06 exactly. The ECO's lines in the route's log:

.. code-block:: text

   eco before: 28 SRAM inputs over 0.5059 ns
   worst slack max 0.12
   worst slack min 0.01
   eco: 18 buffers at SRAM inputs, 60 at output ports
   eco after: u_survivor/u_surv1/u_macro/A_BIST_DIN[15]     0.5351 ns
   eco after: 18 SRAM inputs over 0.5059 ns
   worst slack max -0.38
   worst slack min 0.01
   eco: setup -0.378 ns, hold 0.009 ns, so timing is repaired
   eco: timing repair changed 21 cells
   eco repaired: 18 SRAM inputs over 0.5059 ns
   worst slack max -0.06
   worst slack min 0.02

Every SRAM input ended under the 0.5952 ns limit (worst 0.5352 ns). The
ECO's route lost 0.50 ns of setup slack although the output ports now get
a buffer after their drivers, so the loss did not come from the drivers'
input nets either (run 08's diagnosis is withdrawn): the router's second
run in the session changes the wires of nets near the decoder's worst
path. The round of timing repair (6 buffers and 13 cells resized for
setup, 2 hold buffers) brought the estimate to +0.055 ns; its own route
then read -0.06 ns in the ECO's extraction.

Sign-off, on the whole run:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row
              tdi:electrical:slew/*/slow_1p08V_125C: remove the row
   PASS  slack        39 of 39 items passed
   FAIL  routing      5 of 9 items passed
         fail rules/Min_Area/Metal2: 8579 in build/signoff/tdi/routing/violations.txt
         fail rules/Min_Area/Metal3: 867 ...
         fail rules/Min_Area/Metal4: 83 ...
         fail rules/Metal_Spacing/Metal2: 2 ... u_bmu/g_sdu[0].u_sdu/_174_ at 125.757 849.472 um
   FAIL  drc          3 of 7 items passed
         fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (125.86, 849.47)
         fail rule/M2.d: 18822 of 'Min. Metal2 area (um2) = 0.144'
         fail rule/M3.d: 3080 of 'Min. Metal3 area (um2) = 0.144'
         fail rule/M4.d: 734 of 'Min. Metal4 area (um2) = 0.144'
   figures: ... cell_area_um2=4.1625e+05 ... power_mw=14.82 ... setup_slack_ns=0.34443
            hold_slack_ns=0.039655 ...
   SIGNOFF FAIL tdi (not signed off): 25 passed; failed: routing, drc, electrical; not applicable:
           lock, frozen, rebuilt, levels, faults, record

The own checks all passed on this layout and its views, the Liberty match
at every corner for the first time, and the field run passed (113 minutes
49 seconds for the whole ``make signoff``; exit status 2 from the sign-off
verdict):

.. code-block:: text

   liberty-match PASS: 315 figures within 50 ps    (slow, typical and fast)
   abutment PASS: 26 registered pairs
   scan-shift PASS: 8 chains, lengths 400 400 400 400 400 400 400 394
   clock-tree slow func PASS   (latency 1.612 to 1.990 ns, skew 0.379 ns)

The ECO did what it was for: no slew over any limit (the electrical
failure is only the pending row that is no longer needed), the views
match the block, and setup and hold at sign-off rose to +0.344 ns and
+0.040 ns. The sign-off command's
slack differs from the ECO's own reading (-0.06 ns), which was not
explained in this session. But the router's runs in the same session
left thousands of Metal2 to Metal4 shapes under the minimum area, across
the whole block (the first ones at ``bm_metric`` nets far from any ECO
change). Run 06's route had none. The router wrote every net back after
its second run: on run 07's trial 4 no net kept its wire encoding, and
one net's went from 135 entries to 25, which suggests that the patches
that the first run added for minimum area were lost.

The flow therefore does not run the ECO (``flow/config.mk``), and the
design stays at run 06's layout and verdict. Next: restore the patches
after the ECO's route, or route the ECO's nets in a scratch session from
the DEF and splice them into the database, then sign off again.

Correction
==========

Run 13 found the cause of both figures above in the ECO's own extraction.
``adjust_rc`` scales by the ratio to the factor it applied last, and a new
``extract_parasitics`` does not reset that factor, so every slow SPEF after
the ECO's first extraction was 1.273 times the unscaled capacitance
instead of 1.12 times. The setup loss read after the ECO's route came from
that, not from the router. ``extract_parasitics`` also encodes every wire
again and drops the router's minimum-area rectangles, which the router's
later runs in the session did not put back. The diagnoses above that blame
the router's second run are withdrawn.
