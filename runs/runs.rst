====
Runs
====

Each row is one run of the flow. Setup slack is at the slow corner, hold at
the fast corner. Figures at global placement use ideal clocks, so their
hold column is left empty. DRC is the router's count. Runs 02, 04 and 06
also give the sign-off command's own figures (DRC and LVS clean in each).
Figures of runs 07 and 08 come from the ECO's own extraction (the views'
method) at the end of detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 6 16 10 10 10 10 10 10 18

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - 01
     - global placement
     - -0.200
     - -0.372
     -
     - 62
     -
     - 19,868
     - 349,800
   * - 02
     - GDS, full sign-off
     - 0.143
     - 0.000
     - -0.017
     - 0
     - 0
     - 21,488
     - 409,349
   * - 03
     - GDS (flow report)
     - +0.238
     - 0.000
     - +0.022
     - 0
     - 0
     - 21,820
     - 414,962
   * - 04
     - sign-off of run 03
     - +0.121
     - 0.000
     - +0.019
     - 0
     - 0
     - 21,820
     - 414,962
   * - 05
     - clean rebuild to views
     - +0.238
     - 0.000
     - +0.022
     - 0
     - 0
     - 21,820
     - 414,962
   * - 06
     - clean ``make signoff``
     - +0.121
     - 0.000
     - +0.019
     - 0
     - 0
     - 21,820
     - 414,962
   * - 07
     - ECO trials on run 03
     - -0.28 to -0.37
     -
     - +0.01
     - 0
     - 0
     -
     -
   * - 08
     - clean, ECO (stopped)
     - -0.37
     -
     - +0.01
     - 0
     - 0
     -
     -
   * - 09
     - clean, stopped after route
     -
     -
     -
     - 0
     - 0
     -
     -
   * - 10
     - clean, stopped at floorplan
     -
     -
     -
     -
     -
     -
     -
   * - 11
     - clean ``make signoff``, ECO
     - +0.344
     - 0.000
     - +0.040
     - 0
     - 22,637 (sign-off)
     - 21,906
     - 416,247
   * - 12
     - GDS, sign-off (work tree)
     - +0.582
     - 0.000
     - +0.038
     - 0
     - 0
     - 22,094
     - 423,448
   * - 13
     - ECO stage on run 06 (sign-off groups)
     - +0.121
     - 0.000
     - +0.016
     -
     - 0
     - 21,898
     - 416,095
   * - 14
     - ``make signoff`` (work tree)
     - +0.576
     - 0.000
     - +0.069
     - 0
     - 0
     - 22,189
     - 424,372
   * - 15
     - release 1.0, ``make signoff`` with ``--release``
     - +0.576
     - 0.000
     - +0.069
     - 0
     - 0
     - 22,189
     - 424,372
   * - 16
     - release 1.1, ``make signoff`` with ``--release`` (SIGNOFF PASS)
     - +0.576
     - 0.000
     - +0.069
     - 0
     - 0
     - 22,189
     - 424,372
   * - 17
     - clock tree trial P on run 16's placement (tree stage)
     - -0.028
     - -0.181
     - +0.093
     -
     -
     - 21,595
     - 386,251
   * - 17
     - build of 59418a0, ``signoff run --record``
     - +0.552
     - 0.000
     - +0.018
     - 0
     - 0
     - 21,713
     - 387,926
   * - 18
     - release 1.2, ``make signoff`` with ``--release`` (SIGNOFF PASS)
     - +0.552
     - 0.000
     - +0.018
     - 0
     - 0
     - 21,713
     - 387,926
   * - 19
     - spares, reset tree and SRAM rule from run 18's floorplan (tree stage)
     - +0.005
     - 0.000
     - +0.097
     -
     -
     - 22,250
     - 397,938
   * - 19
     - build of 936eab4, ``signoff run --record`` on the recorded groups
     - +0.517
     - 0.000
     - +0.037
     - 0
     - 0
     - 22,368
     - 399,616
   * - 19
     - build of 7355687 through the ECO fix, whole ``signoff run`` (rebuilt failed on the old views)
     - +0.514
     - 0.000
     - +0.037
     - 0
     - 0
     - 22,368
     - 399,620
   * - 20
     - release 1.3, ``make signoff`` with ``--release`` (SIGNOFF FAIL on one planted fault)
     - +0.514
     - 0.000
     - +0.037
     - 0
     - 0
     - 22,368
     - 399,620
   * - 21
     - release 1.3, ``make signoff`` with ``--release`` on 2b2bc0d (SIGNOFF PASS)
     - +0.514
     - 0.000
     - +0.037
     - 0
     - 0
     - 22,368
     - 399,620
   * - 22
     - release 1.3.1 (MUTE as a metal-only ECO), ``make mute-signoff`` with ``--release`` on b5e03da (SIGNOFF PASS)
     - +0.475
     - 0.000
     - +0.036
     - 0
     - 0
     - 22,368
     - 399,620
   * - 23
     - release 1.3 candidate on febf918 and d180cf1, ``make views`` and sign-off groups with ``--record`` (shift mode times ``rst_ni``; sdc failed on febf918, passed on d180cf1)
     - +0.514
     - 0.000
     - +0.037
     - 0
     - 0
     - 22,368
     - 399,620
   * - 24
     - release 1.3, ``make signoff`` with ``--release`` on d180cf1 (SIGNOFF PASS)
     - +0.514
     - 0.000
     - +0.037
     - 0
     - 0
     - 22,368
     - 399,620
   * - 25
     - release 1.3.1 (MUTE as a metal-only ECO), ``make mute-signoff`` with ``--release`` on d180cf1 (SIGNOFF PASS)
     - +0.475
     - 0.000
     - +0.036
     - 0
     - 0
     - 22,368
     - 399,620
   * - 26
     - release 1.3, ``make signoff`` with ``--release`` on c600247, with the reset run's read-back (SIGNOFF PASS)
     - +0.514
     - 0.000
     - +0.037
     - 0
     - 0
     - 22,368
     - 399,620
   * - 27
     - release 1.3.1, ``make mute-signoff`` with ``--release`` on c600247 (SIGNOFF PASS)
     - +0.475
     - 0.000
     - +0.036
     - 0
     - 0
     - 22,368
     - 399,620
