=====================================================
Run 19: spare cells, reset tree and decoupling cells
=====================================================

Run 19 is the candidate build for release 1.3, in the checkout's own
``build/`` at 8 threads. It adds three things to release 1.2's flow, with
the RTL and the constraints unchanged: spare clusters after global
placement (``flow/spare_cells.tcl``), a reset tree built in the same hook
(``flow/reset_tree.tcl``), and decoupling cells ahead of the detailed
route (``flow/decap.tcl``). Placement also buffers every SRAM pin that a
weak gate drives straight. The plans are in the specification (sections
Spare cells, Power grid and Reset tree).

Trial from release 1.2's floorplan
==================================

A trial ran the new placement hook from release 1.2's ``3_2_place_iop.odb``
through the tree stage and global route:

.. code-block:: text

   sram inputs: 598 buffers of sg13g2_buf_2 beside pins of far-reaching nets
   spares: 57 clusters (49 on the grid), 456 gates, worst cell 99.5 um from a cluster
   reset tree: level 0, 418 buffers over 3337 loads
   reset tree: level 1, 53 buffers over 418 loads
   reset tree: level 2, 7 buffers over 53 loads
   reset tree: 3337 sinks, 538 placement buffers removed, 3 levels below the root

The SRAM rule added 11 buffers (587 in run 18), all on pins that a
``sg13g2_nor2b_1`` or ``sg13g2_nor2_1`` drives. A first mix with a second
inverter in each cluster gave 513 gates (2.4%), so that inverter was
dropped. With placement parasitics the reset slew was at most 0.206 ns at
a register, and the tree stage gave setup +0.005 ns and hold +0.097 ns
(run 18's tree stage: -0.028 and +0.093). The check of the placed
database (``make check-floorplan``) passed with chains of 415 to 425
flops, and ``signoff run --early`` passed.

Failures on the way
===================

The first route stopped in the decoupling pass:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 493 sites (236.64x3.78 um) at (10.08, 11.34) um between core_left and place5103

The placer must close every gap it visits, and gaps of other than a
multiple of four sites cannot be closed with ``sg13g2_decap_8`` and
``sg13g2_decap_4`` alone. The pass now takes ``sg13g2_fill_2`` and
``sg13g2_fill_1`` for the remainders.

The second route ran 28 minutes and then stopped in the flow's antenna
repair after the detailed route:

.. code-block:: text

   [INFO GRT-0012] Found 11 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [INFO DPL-0034] Detailed placement failed on the following 17 instances:
   [ERROR DPL-0036] Detailed placement failed.

Every site held a decoupling or fill cell, so the diodes had nowhere to
go. Run 18 also met 10 such violations after its route, and repaired them
in free sites. The flow's own round is now off
(``SKIP_ANTENNA_REPAIR_POST_DRT``), and ``flow/antenna_route.tcl`` takes out
the decoupling and fill cells within 10 um of the gates of each violating
net first. In the third route it took out 628 cells for 11 nets, and one
more route left no violation:

.. code-block:: text

   antennas after the route: 11 nets, 628 decoupling and fill cells taken out beside their gates
   [INFO ANT-0002] Found 0 net violations.

The setting that turned that round off went into ``flow/config.mk``, which
every stage hashes, so the third build started again from synthesis. The
stages up to global route gave the same databases as the trial.

The ECO stage had nothing to do (``eco: nothing to do``), so the SRAM rule
now catches the pins that run 14's ECO buffered.

Sign-off and own checks on the first candidate
==============================================

A ``signoff run --record`` of the groups that give the recorded figures
(lock, design, bench, size, placement, routing, parasitics, power, slack,
constrained, exceptions, sdc) passed and wrote ``runs/signoff.csv``. The
other groups (``-j 4``) passed except one:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 200 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_survivor/u_surv0/place6266/X 331.9 fF (at most 300)

That ``sg13g2_buf_1`` in the south-east corner drives the BIST enable up to
``surv0``'s test-mode gate, 940 um north. In run 18 its net carried
170 fF of wire. Here it carried 293 fF, against 163 fF in the placement
estimate, so the route crossed the macro column by a longer way. The ECO
stage now swaps a driver over 85% of its Liberty capacitance limit at slow
for the next size of its cell (``TDI_ECO_CAP_SHARE`` in ``flow/eco.mk``),
and takes out only the spacer cells around each edit, so that the
decoupling cells placed before the route stay. Its first form freed one
row either side, and the placer found no gap for the larger flop
(``DPL-0036``). With two rows either side both swaps went in place:

.. code-block:: text

   eco before: u_survivor/u_surv0/place6266/X drives 331.9 fF, limit 300.0 fF, sg13g2_buf_2
   eco before: u_bist/select_data_q\[1\]$_DFF_PN0_/Q drives 266.2 fF, limit 300.0 fF, sg13g2_sdfrbpq_2
   eco: u_survivor/u_surv0/place6266 sg13g2_buf_1 to sg13g2_buf_2, 53 spacer cells taken out beside it
   eco: u_bist/select_data_q\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, 31 spacer cells taken out beside it

The ECO's detailed route began with 1,838 violations, 1,607 of them Metal1
spacing, and ended with none after its own iterations. The causes of the
first count were not traced. DRC of the layout before the ECO passed with
the decoupling cells in (``drc 3 of 3``), so M1.b did not break.

Three own checks failed on the first candidate:

- ``reset-tree`` stopped reading the sign-off command's activity file,
  which sets its figures in a namespace that the script had not made. The
  script now makes it.
- ``column`` counted the 399 open outputs of the spare gates in each copy
  as drivers without parasitics. They have no wire and no path, so the
  check now counts a driver without a load apart. It passes, and still
  fails on a SPEF that misses one loaded net.
- ``sdc-equivalence`` fails: 745 port figures of the plain SDC differ from
  the mode files' by 2.2 to 2.5 ps at slow, over the check's 2.0 ps. The
  plain SDC takes the register that is nearest the mean clock arrival at
  all three corners, and on this tree the best such register is about
  2.4 ps off the mean at slow. The check is left as it is, and the miss is
  listed.

Figures of the first candidate
==============================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 18 (release 1.2)
     - Run 19, before the ECO fix
   * - setup, func, slow
     - +0.552 ns
     - +0.517 ns
   * - hold, func, fast
     - +0.018 ns
     - +0.037 ns
   * - power on the workload, typical
     - 10.46 mW
     - 11.23 mW
   * - cells, placed (spares among them)
     - 21,713
     - 22,368 (627)
   * - cell area
     - 387,926 um2
     - 399,616 um2
   * - clock skew, slow (own check)
     - 0.513 ns
     - 0.537 ns
   * - clock slew at the registers, typical
     - 97 ps
     - 85 ps
   * - worst reset slew at a register, slow, extracted (own check)
     - 0.916 ns
     - 0.205 ns
   * - static IR drop
     - 0.073%
     - 0.106% (VDD, 1.27 mV)

Power by class (``scripts/power_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 18
     - Run 19
   * - clock tree buffers ahead of the gates
     - 117 cells, 1.69 mW
     - 155 cells, 2.13 mW
   * - clock tree buffers behind a gate
     - 767 cells, 0.35 mW
     - 766 cells, 0.35 mW
   * - SRAMs
     - 4.22 mW
     - 4.22 mW
   * - registers
     - 3,308, 2.84 mW
     - 3,365, 3.13 mW
   * - clock gates
     - 0.25 mW
     - 0.25 mW
   * - other logic
     - 1.12 mW
     - 1.16 mW

The 57 spare flops sit on the free tree, and most of them lie apart from
other flops, so the free tree grew by 38 buffers. The register class rose
0.29 mW, of which the spare flops explain about 0.05 mW. The rest was not
traced. The VDD drop nearly doubled (0.72 to 1.27 mV) while VSS fell
(0.87 to 0.68 mV), and that was not traced either.

Sign-off after the ECO fix
==========================

The candidate was then built again through the ECO stage with the fix, and
one whole ``signoff run`` (``-j 6``) gave 31 checks passed and one failed:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
         fail views/tdi_slow.lib: 4 entries differ from build/views/tdi_slow.lib: tdi/bus/scan_in_i[2]/timing/rise_constraint/values (0.30521 against 0.30847), ...
   PASS  electrical   19 of 19 items passed, 234 s
   PASS  drc          3 of 3 items passed, 1830 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=11.232 ... setup_slack_ns=0.51425 hold_slack_ns=0.037043 ...

The committed Liberty views were those from before the ECO stage's edits,
and the nets that its route moved changed the setup and hold constraints
of ``scan_in_i[2]`` by up to 1.1%, over the check's 1%. The views of this
build were committed. Against the record written before the fix every
figure stayed within 2%. The own checks passed apart from
``sdc-equivalence``, as before, and the worst reset slew read 0.206 ns.
