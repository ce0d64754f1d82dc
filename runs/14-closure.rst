===============================================
Run 14: every sign-off class closed in the flow
===============================================

Run 14 built the work tree of commit 8db052b (with the configuration
comment of the commit before it) from synthesis to GDS in a scratch
folder, 8 threads, and then ran ``make signoff`` there: the ECO stage, the
views, the sign-off command, the own checks and the field run. It differs
from run 12 in three ways: every SRAM pin on a net that reaches more than
100 um is buffered (587 buffers), registers hung on upper tree nets far from
the driver get a leaf buffer (13), and the ECO stage runs on the final
database.

.. code-block:: text

   output stage: 70 ports driven by sg13g2_buf_4
   sram inputs: 587 buffers of sg13g2_buf_2 beside pins of far-reaching nets
   clock sinks: 13 lifted off upper tree nets
   eco before: u_survivor/u_surv0/u_macro/A_BIST_EN          0.5749 ns
   eco before: u_deint/u_deint0/u_macro/A_BIST_MEN           0.5555 ns
   eco: 2 buffers at SRAM inputs, 0 at output ports
   eco after: 0 SRAM inputs over 0.5059 ns

The two pins that the ECO buffered are driven by the test-mode gates of
``tdi_sram`` beside the macro, so no net of theirs reached 100 um at
placement; the gates are ``sg13g2_and2_1`` on a single SRAM pin. The
detailed route took 52 minutes and 21 passes (run 12: 10), with the extra
buffers in the channels. The ECO's route took about 15 minutes.

Sign-off
========

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ... remove the row
   PASS  clocks       10 of 10 items passed
   SIGNOFF FAIL tdi (not signed off): 28 passed; failed: electrical, rebuilt, record; not applicable: lock, frozen, levels

Every measured class passed. ``electrical`` failed only on its pending row,
which no longer had a miss under it, ``rebuilt`` on the views of run 06
still committed, and ``record`` on figures that differ from run 06's.
``lock`` was not applicable, because the scratch folder has no locked copy
beside it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 06
     - Run 12
     - Run 14
   * - Setup, func, slow
     - +0.121 ns
     - +0.582 ns
     - +0.576 ns
   * - Hold, func, fast
     - +0.019 ns
     - +0.038 ns
     - +0.069 ns
   * - Worst SRAM input slew, slow (limit 0.5952 ns)
     - 0.752 ns
     - 0.649 ns
     - 0.442 ns
   * - Worst clock slew at a register, typical (limit 150 ps)
     - under the limit
     - 198 ps
     - 80 ps
   * - Register skew, slow (own check)
     - 0.379 ns
     -
     - 0.361 ns (sign-off)
   * - Placed cells, cell area
     - 21,820, 414,962 um2
     - 22,094, 423,448 um2
     - 22,189, 424,372 um2
   * - Static IR drop, VSS
     - 0.149%
     -
     - 0.152%
   * - Power on the workload
     - 14.8 mW
     - 15.1 mW
     - 15.2 mW

Own checks
==========

Every own check passed in the ``make signoff`` of run 14, and the field run
passed on the RTL (1,833,690 clocks, 19.4 s). The Liberty match, LEF offsets
and abutment had also run before the sign-off command on the same views:

.. code-block:: text

   liberty-match PASS: 315 figures within 50 ps          (slow, typ and fast; worst 35 ps, rs_* outputs at fast)
   lef-offsets PASS: 196 signal pins on their edges, 28 north and south pairs at equal offsets
   abutment PASS: 26 registered pairs

With the platform's cell Liberty in the check, as in the views, the worst
difference is 26 ps at slow (``bist_en_i`` setup) and 35 ps at fast
(``rs_byte_o[1]``, ``rs_valid_o`` and two more). With the kit's later revision, which the check read
until commit 8db052b, run 06's layout read up to 60 ps apart at every
corner.

.. code-block:: text

   scan-shift PASS: 8 chains, lengths 413 413 413 413 413 413 413 409
   clock-tree slow func PASS   (3308 registers, latency 1.629 to 1.991 ns, skew 0.362 ns)
   port-parasitics PASS: 42006 figures in 6 comparisons within 10.0 ps
   sdc-equivalence PASS: 28004 figures in 4 comparisons within 2.0 ps
   column slow shift: 78 pins timed across 3 abutments, worst setup 7.8330 ns, worst hold 1.2967 ns
   clock-slew not applicable: no file in constraints/ sets set_max_transition on clock paths

The field run on run 12's final netlist (``make bench-field-netlist``, the
kit's cell models with 100 ps on each flop output, no other delays) passed
in 61 minutes of simulation:

.. code-block:: text

   epoch 0: 65376 of 65376 bytes, complete
   FIGURE cycles 1833690
   BENCH PASS
   - Verilator: $finish at 16ms; walltime 3671.178 s; speed 4.262 us/s
