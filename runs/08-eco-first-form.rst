=================================
Run 08: the ECO's first form
=================================

Run 08 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 3bdb727, the first committed form of the ECO: buffers at the SRAM
inputs and the ``sg13g2_buf_1`` output port drivers resized to
``sg13g2_buf_4`` in place. Synthesis to the detailed route repeated run
06 exactly. The ECO's own lines in the route's log:

.. code-block:: text

   eco before: 28 SRAM inputs over 0.5059 ns
   worst slack max 0.12
   worst slack min 0.01
   eco: 18 buffers added, 60 port drivers resized
   eco after: u_survivor/u_surv1/u_macro/A_BIST_DIN[15]     0.5348 ns
   eco after: 18 SRAM inputs over 0.5059 ns
   worst slack max -0.37
   worst slack min 0.01

Every SRAM input ended under the 0.5952 ns limit, and the second detailed
route ended with no violation and no antenna violation. Setup at slow fell
by 0.49 ns, on the path of the trial with the ``cfg_*_o`` drivers resized
(run 07, trial 4):

.. code-block:: text

   6    0.166    0.849    0.888    3.618 v place7855/X (sg13g2_buf_1)
   ...
                                    -0.374   slack (VIOLATED)   u_acs/g_row[7].row_q[91]$_DFF_PN0_/D

The net of ``place7855`` had 0.134 pF before the ECO. The run was stopped
after the route stage (85 minutes in), since sign-off would fail on setup.

The diagnosis at the time was that resizing a port driver in place moves
its pins, so its input net is routed again too, and the input nets of the
``sg13g2_buf_1`` drivers run up to 1,100 um from the pass-through flops
down the west half, past that path. The ECO was changed to add a
``sg13g2_buf_4`` after each such driver instead (commit 1f4b28f), and to
repair timing once on the extracted block where its route leaves a miss
(commit 47619f1). Run 11 lost the same 0.50 ns with the buffers after the
drivers, so that diagnosis was wrong; the cause is the router's second
run itself.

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
