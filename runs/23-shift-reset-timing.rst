==================================================
Run 23: shift mode times the release of ``rst_ni``
==================================================

Commit febf918, then d180cf1, on a candidate build of release 1.3 in an
empty ``build/`` (``make views``, 62 minutes at 8 threads).

Cause
=====

In test mode ``tdi_reset_sync`` passes ``rst_ni`` straight to the reset
tree (``rst_no = test_mode_i ? rst_ni : release_q[1]``), so ``rst_ni`` is
the asynchronous reset of every register. The shift mode file sourced the
interface constraints, which gave ``rst_ni`` the function mode's two
exceptions: ``set_max_delay 8.51 -ignore_clock_latency`` and
``set_false_path -hold``, each with the reason that the synchroniser takes
the release. In shift mode that reason is false. The "recovery" that
sign-off reported there was measured against the 8.51 ns bound with the
clock latency ignored, and related to no ``clk`` edge, and removal was not
checked at all.

Change
======

``constraints/tdi_interface.tcl`` now takes ``tdi_reset_bypassed`` from
the mode file and stops if it is unset. ``tdi_shift.sdc`` sets it to 1,
and ``rst_ni`` gets an input delay of 0.0 to 3.8 ns against the mean clock
arrival, the window of the west inputs beside it. ``tdi_func.sdc`` and
``tdi_flow.sdc`` set it to 0 and keep the two exceptions. The constraints
that OpenSTA writes from the function mode file and the flow file are
line for line those of the previous commit; those of the shift mode file
differ only in the two input delays and the two removed exceptions (read
on a stand-in netlist of the committed Liberty view before the run).

Result
======

The build gave the committed LEF and the three committed Liberty views
byte for byte, so the layout is release 1.3's.

``signoff run signoff/tdi.toml -j 8 --record --only
lock,design,bench,size,placement,routing,parasitics,power,slack,clocks,crossings,constrained,exceptions,sdc,electrical,corners``
on febf918 failed one item:

.. code-block:: text

   FAIL  sdc          19 of 20 items passed, 138 s
           fail input_delay/shift: rst_ni: no [[timing.port]] gives input_ns (the SDC has [0, 3.8] ns against the mean clock arrival at slow_1p08V_125C)

The specification's limits give ``rst_ni`` a driver and a load only, so
the new input delay had no budget to be held to. d180cf1 adds a
``[[timing.port]]`` entry for ``rst_ni`` in shift mode, with input_ns
0.0 and 3.8, to ``signoff/tdi.toml`` and ``signoff/tdi_mute.toml``.
``signoff run ... --only sdc`` then passed 20 of 20 items on the same
build. Every other group of the run passed. The release 1.3.1 run
started from febf918 beside this one was stopped in its ECO stage, since
its sign-off would have failed the same item.

Before and after, on this build. "Before" is ``signoff run ... --only
slack,exceptions`` from a checkout of the previous commit (9b6860d)
reading the same build; "after" is the record run above:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Shift mode, from ``rst_ni``
     - Before (9b6860d)
     - After (febf918)
   * - recovery, slow
     - 5.435 ns against the 8.51 ns bound, clock latency ignored
     - 12.585 ns against ``clk``, at ``u_survivor/u_engine0/issued_q[1]``
   * - recovery, typical
     - 6.670 ns, the same way
     - 13.924 ns
   * - recovery, fast
     - 7.371 ns, the same way
     - 14.685 ns
   * - removal, slow
     - not checked (hold false path)
     - 0.738 ns, at ``u_reset_sync/release_q[0]``
   * - removal, typical
     - not checked
     - 0.392 ns, the same register
   * - removal, fast
     - not checked
     - 0.195 ns, the same register
   * - slack items
     - 39
     - 42

Function mode is unchanged: recovery 5.173 ns at slow and removal
0.650 ns at fast, from the synchroniser's second stage, in both runs.
The worst removal in shift mode is at the synchroniser's first stage,
which ``rst_ni`` reaches through its input buffer alone, not through the
tree. The ``clocks`` check now holds all 3,365 reset registers to the
port skew limit in shift mode: 0.311 ns at slow against 0.6 ns.

Own check ``sdc-equivalence`` on this build passed with 42,693 figures
within 0.1 ps, three more than before: ``rst_ni`` is now a timed input of
shift mode.

Record
======

The record run wrote ``runs/signoff.csv``. Against run 20's record,
excepted endpoints fell from 6,696 to 16, timed endpoints from 21,165 to
21,164, and every other figure is equal: setup +0.514 ns, hold +0.037 ns,
power 11.232 mW, cell area 399,620 um2, wire length 1,284,630 um.
