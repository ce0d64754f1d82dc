=====================================
Run 13: the ECO as a stage of its own
=====================================

Run 13 is the ECO on the routed database (``flow/eco.tcl``, run by the
``eco`` target of ``flow/eco.mk``) as a stage of its own, run once on a
copy of run 06's build tree with 4 threads. The stage reads the base variant's
``6_final.odb`` and writes the ``eco`` variant's ``6_1_fill.odb``, from
which ORFS makes that variant's final report and GDS (``do-6_report``,
``do-gds``). The sign-off command then ran its routing, drc, lvs, antenna
and timing checks on the eco variant. The scripts were those of the work
tree on commit 4ab42a6 and were not yet committed. The copied
``final.stamp`` was taken as up to date (``make -o``), because the copy's
stamps hash another clone's paths and would have rebuilt the block from
synthesis. Nothing else was run.

The stage
=========

The stage follows the metal-only ECO method that the sign-off command's
closing notes give for IHP SG13G2 (section "ihp-sg13g2, at size"). A first
session only extracts the base block. A second session reads those
parasitics, picks the SRAM inputs whose slew at slow exceeds 85% of the
SRAM's 0.5952 ns limit and the output ports driven by a ``sg13g2_buf_1``,
and then:

1. removes the fillers and starts an incremental global route,
2. puts a ``sg13g2_buf_4`` beside the far SRAM pins of each such net and
   after each such port driver, with every other cell locked around
   ``detailed_placement``,
3. destroys the wires of every touched net and ends the global route,
4. routes in detail, repeats antenna repair while needed, places fillers
   again and runs ``global_connect``,
5. writes the database, then extracts it again for the slews and the slack
   in its log.

A net that the router cannot read (DRT-1010) or whose pin has lost its
access point (DRT-1231) stops the route. Such nets lose their wires too and
the route starts again, at most three times. If no SRAM input is over the
share and no port has a weak driver, the stage logs ``eco: nothing to do``
and the variant carries the base database unchanged. On run 11's final
database with the share at 1.0, that case gave a variant whose
``6_final.odb``, DEF, netlist and SDC equal run 11's byte for byte, and
whose SPEF and GDS differ only in their dates. A changed input (the
previous stage's stamp) made the stage run again, and a new date on
``flow/eco.tcl`` alone did not.

The extraction runs apart from the edits because ``extract_parasitics``
encodes every wire again. On run 06's database one extraction took the wire
entries from 1,033,626 to 493,771 and dropped all 38,988 rectangles that
the router had added for minimum area. It also left 228 nets whose wires
turn into a point with an explicit extension, which the router's reader
joins into one diagonal segment (DRT-1010). Before routing, the stage walks
every wire the way the router reads it and takes the wires off any net
that would read as a diagonal. That walk found a constructed wire of this
kind, and the 228 nets after an extraction, but no net in run 13.

The log of run 13:

.. code-block:: text

   eco before: u_deint/u_deint1/u_macro/A_BM[16]             0.7519 ns
   eco before: 28 SRAM inputs over 0.5059 ns
   eco before: setup 0.121 ns at slow, hold 0.019 ns at fast
   eco: 18 SRAM input nets to buffer, 60 output ports driven by sg13g2_buf_1
   eco: 18 buffers at SRAM inputs, 60 at output ports
   [INFO DRT-0199]   Number of violations = 787.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 14)
   [INFO DRT-0267] cpu time = 00:53:53, elapsed time = 00:15:06, ...
   [INFO ANT-0002] Found 0 net violations.
   eco after: 0 SRAM inputs over 0.5059 ns
   eco after: setup 0.121 ns at slow, hold 0.016 ns at fast

The detailed route took 15 minutes 6 seconds and converged in 14
iterations. The whole stage took 22 minutes 31 seconds, of which the edit
session took about 20 minutes, the final report 1 minute 47 seconds and the
GDS 8 seconds. No route attempt stopped.

Sign-off of the eco variant:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: wire_length_um=1.2892e+06 period_ns=8.51 setup_slack_ns=0.12146 hold_slack_ns=0.016255 ...
   SIGNOFF PARTIAL tdi_eco (not signed off): 12 passed; not run: lock, design, bench, ...

The worst slew of the design at slow is now on an SRAM pin well under the
limit:

.. code-block:: text

   u_survivor/u_surv1/u_macro/A_BIST_DIN[11]    0.595200    0.486062    0.109138 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (base)
     - Run 13 (eco)
   * - SRAM inputs over 0.5952 ns at slow (sign-off)
     - 3, worst 0.7519 ns
     - none, worst 0.486 ns
   * - SRAM inputs over 0.5059 ns (the stage's extraction)
     - 28
     - none
   * - Output ports driven by ``sg13g2_buf_1``
     - 60
     - none
   * - Setup, func, slow (sign-off)
     - +0.121 ns
     - +0.121 ns
   * - Hold, func, fast (sign-off)
     - +0.019 ns
     - +0.016 ns
   * - routing and drc (sign-off)
     - pass
     - pass
   * - Minimum-area rectangles in the wires
     - 38,988
     - 38,971
   * - Cells, cell area
     - 21,820, 414,962 um2
     - 21,898, 416,095 um2

The stage's own figures (+0.121 and +0.016 ns) agree with sign-off's to
the last digit that it prints.

Why run 11's ECO read -0.06 ns
==============================

Run 11's in-session ECO ended at -0.06 ns of setup slack in its own
extraction, and sign-off read +0.344 ns on the same layout. Both worst paths
run from ``u_bmu/bm_phase_onehot_o[11]`` to ``u_acs/g_row[7].row_q[45]``.
Timed with the same slow libraries (standard cells at 1.08 V 125 C and the
SRAM's own slow view), the same 5% derates and 0.25 ns uncertainty, a
propagated clock and reconvergence pessimism, the two SPEF files alone give
the two figures, whichever SDC is read:

.. code-block:: text

   ECO's 5_2_eco_repaired_slow.spef, functional SDC:
        7    0.1128    0.7157    0.8230    2.8409 ^ u_bmu/bm_phase_onehot_o[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8    0.0984    0.6217    0.6642    4.0837 ^ u_acs/place7860/X (sg13g2_buf_1)
                                           9.7146   data arrival time
                                          -0.0585   slack (VIOLATED)
   sign-off's slow_1p08V_125C.spef, functional SDC:
        7    0.1018    0.6475    0.7729    2.7444 ^ u_bmu/bm_phase_onehot_o[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8    0.0891    0.5639    0.6146    3.9011 ^ u_acs/place7860/X (sg13g2_buf_1)
                                           9.2754   data arrival time
                                           0.3444   slack (MET)

With the flow's SDC the two files read -0.0585 and +0.3444 ns on the same
path, so the mode is not the cause. Every net is heavier in the ECO's file. The
total capacitance of the clock net ``clk`` shows the factor:

.. list-table::
   :header-rows: 1

   * - SPEF of run 11
     - ``clk`` (pF)
     - Against unscaled
   * - ORFS final report (unscaled)
     - 0.06885
     - 1.000
   * - sign-off, slow (``*C_UNIT 1.12 PF``)
     - 0.07711
     - 1.120
   * - ECO before, slow
     - 0.07715
     - 1.120
   * - ECO before, fast
     - 0.05412
     - 0.786
   * - ECO after and repaired, slow
     - 0.08767, 0.08763
     - 1.273
   * - ECO after and repaired, fast
     - 0.05412, 0.05410
     - 0.786

``adjust_rc`` scales the extracted values by the ratio of its new factor to
the one it applied last (``extMain::adjustRC`` divides by the stored
factor), and ``extract_parasitics`` does not reset that factor. The ECO
extracted six times in one session with 1.12 and 0.88 in turn, so only its
first extraction was right. Every later slow SPEF was 1.12/0.88 = 1.273
times the unscaled capacitance, 13.6% more than the intended 1.12, and
every fast one 0.88/1.12 = 0.786 times, 10.7% less than 0.88. Sign-off's
+0.344 ns is right. It extracts once and applies the 12% once, which is
also the method of the views, and the ECO's own first extraction agreed
with it (+0.12 against +0.121 ns in run 06). The ECO's after-route figures of runs 07 (trial 4),
08 and 11 (-0.36 to -0.38 ns) came from the same procedure, and the round
of timing repair in run 11 answered a miss that the heavy SPEF made. The
stage now sets the factor back to 1 after each corner. Its after-route
SPEF of run 13 gives ``clk`` 0.07713 pF, as sign-off's does.

The same extraction explains run 11's 22,637 minimum-area violations.
Run 11's ``5_2_route_pre_eco.odb``, written just before the ECO's first
extraction, holds 38,988 minimum-area rectangles in 1,033,626 wire
entries. Its ``5_2_route.odb`` after the ECO holds none in 495,015 entries,
with 232 nets in the diagonal pattern. The router's runs in the session did
not put the rectangles back. The DRT-1010 of run 07's first trial, on a
wire that ends on a port pin with an explicit extension, has the same
pattern.

What failed or went unchecked
=============================

The first launch on run 06's database stopped before the detailed route,
on a quoting error in the script's call of ``tee``. That version still
extracted in the edit session, and its walk took the wires off the 228
nets that then read as diagonals. This led to the separate extraction
session.

The retry for DRT-1010 and DRT-1231 did not run, because no route attempt
stopped. The variant's views, the project's own checks (the Liberty match
among them), the netlist checks (gatesim, equiv, rtl, structure), power, IR
drop and the field run were not run on the eco variant. The sign-off run
was named ``tdi_eco`` after its configuration, so the pending row for the
SRAM slews did not apply to it. Under the name ``tdi`` that row would now
fail as a row under which nothing fails, as in run 11.

The database carries 2 ohms for each Via1 to Via4 cut (from the platform's
``setRC.tcl``), where the technology LEF and sign-off's extraction use 20.
The stage extracts with the database's values. Its slack matched
sign-off's on run 06's and run 13's layouts, but the two extractions are
not the same.

The flow and ``signoff/tdi.toml`` still use the base variant, so the
design's layout and verdict remain those of run 06.
