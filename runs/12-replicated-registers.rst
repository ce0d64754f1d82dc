=================================================
Run 12: replicated registers and the output stage
=================================================

Run 12 built the work tree after commit 4ab42a6 from synthesis to GDS in
``build/`` (8 threads) and ran the sign-off command on it once, without the
views and the own checks. Its RTL is that of commit 5c13427: the phase
select in eight copies and the symbol register in three. Its flow took the
frozen outline as fixed figures, put a ``sg13g2_buf_4`` on every output
port beside its pin, and a ``sg13g2_buf_2`` beside each SRAM input whose
driver lay more than 100 um away at global placement (474 buffers).

Timing
======

The worst setup path at slow still runs from the phase select into the
metric store, but the fan-out stage now takes 0.99 ns where run 06 spent
2.6 ns:

.. code-block:: text

   1.9241 ^ u_bmu/g_phase_onehot[0].u_phase_onehot/q_o[10]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   2.4487 v u_bmu/g_phase_onehot[0].u_phase_onehot/q_o[10]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   50 fF
   2.9185 v place7281/X (sg13g2_buf_1)                                                   73 fF
   ...
   9.0100 ^ u_acs/g_row[7].row_q[70]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
            0.5825   slack (MET)

Copy 0 is the worst of the eight, because it also drives the twelve row
enables. The next path behind it ends on a ``sg13g2_nor2_1`` that drives
78 fF at 1.0 ns of slew ahead of the store's write mux.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 06
     - Run 12
   * - Setup, func, slow
     - +0.121 ns
     - +0.582 ns
   * - Hold, func, fast
     - +0.019 ns
     - +0.038 ns
   * - Placed cells, cell area
     - 21,820, 414,962 um2
     - 22,094, 423,448 um2
   * - Setup at global route (flow's estimate), endpoints failing before repair
     - +0.002 ns, 186
     - +0.032 ns, 1
   * - Power on the workload
     - 14.8 mW
     - 15.1 mW

Misses
======

The sign-off command failed ``clocks`` and left ``electrical`` open:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_deint/u_deint2/u_macro/A_BIST_BM[19] 0.649 ns
        (at most 0.5952), u_deint/u_deint2/u_macro/A_DIN[6] 0.6272 ns
   fail slew/func/typ_1p20V_25C: 197.97 ps (at most 150), u_deint/u_deint2/rdata_o[15]$_DFF_PN0_/CLK;
        2 of 3308 pins over

The three SRAM pins belong to deint2, whose drivers lay within 100 um.
Repair then hung each pin on the same long wire as the buffers of deint0
and deint1 in channel B (``u_deint/net7106``, 0.289 pF, driven by a
``sg13g2_buf_4`` at (636, 255) with loads up to (634, 766)). The pins are now
buffered when any pin of their net lies more than 100 um away.

The clock tree builder hung the capture flop ``rdata_o[15]`` of deint2 on
the level-4 net ``clknet_4_6_0_clk_regs``, whose driver stands in channel
B, 490 um away across deint1 and deint2 (0.245 pF). After the tree is built,
a register more than 150 um from the driver of such a net now gets a leaf
buffer of its own.

Routing, DRC, LVS, antennas, IR drop, equivalence, the bench, gate-level
runs, coverage and mutants passed. ``rebuilt``, ``faults`` and ``record``
failed on files that were still being written (the committed views, the
planted faults, and the record of run 06's figures). The views, the own
checks and the field run were not run.
