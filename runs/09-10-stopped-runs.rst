=============================
Runs 09 and 10: stopped runs
=============================

Both were ``make signoff`` in clean clones and were stopped before a
verdict, because a later commit replaced what they tested.

Run 09, commit a1955cc (6 threads), kept 0.2 ns of setup margin in the
repairs after the tree and at global route. After the tree the worst setup
slack read +0.075 ns (run 06: -0.024 ns) for 183 um2 more cell area. Its
detailed route needed 43 passes to reach no violation (run 06: 10), with
shorts and spacing on Metal5 and TopMetal1 over ``deint1``:

.. code-block:: text

   7155 1851 1670 432 331 244 188 145 126 114 108 92 87 87 65 61 61 146 92 89
   87 85 64 64 138 60 52 52 1 2 1 1 1 1 1 1 1 2 1 1 1 1 0

It was stopped during the flow's antenna repair after the route, once
commit 1f4b28f had replaced the ECO's resizing of port drivers, so its
slack after the route was never read. The margin was taken out again in
that commit, so that the route before the ECO stays run 06's, whose slack
and route time are known.

Run 10, commit 1f4b28f, was stopped at the floorplan three minutes in,
when the ECO's round of timing repair was added (commit 47619f1, run 11).
