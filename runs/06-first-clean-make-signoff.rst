=====================================
Run 06: first clean ``make signoff``
=====================================

Run 06 is one ``make signoff`` in a fresh clone of commit 842cec4, with an
empty ``build/``: synthesis, the whole flow to GDS and the views
(8 threads), ``signoff run signoff/tdi.toml -j 8``, the project's own
checks and the field run. It took 93 minutes 44 seconds and reached a
verdict:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_deint/u_deint1/u_macro/A_BM[16]
              0.7519 ns (at most 0.5952), u_deint/u_deint0/u_macro/A_ADDR[2] 0.5975 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: (the same three pins)
   PASS  bench        13 of 13 items passed
         note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   figures: ... setup_slack_ns=0.12053 hold_slack_ns=0.018718 ... power_mw=14.801
   SIGNOFF OPEN tdi (not signed off): 28 passed; open: electrical; not applicable: lock, frozen,
           rebuilt, levels, faults

``OPEN`` means that everything that failed stands in ``signoff/pending``.
``lock`` was not applicable because the clone had no locked copy beside
it. Every figure equals run 04's, which ran on run 03's database: the
committed flow reproduces that layout exactly.

The own checks, on the same layout and views:

.. code-block:: text

   scan-shift PASS: 8 chains, lengths 400 400 400 400 400 400 400 394
   x-check PASS
   clock-tree slow func PASS   (3202 registers, latency 1.612 to 1.991 ns, skew 0.379 ns)
   clock-tree fast func PASS   (latency 0.699 to 0.870 ns, skew 0.170 ns)
   abutment PASS: 26 registered pairs
   lef-offsets PASS: 196 signal pins on their edges, 28 north and south pairs at equal offsets
   no-topmetal2 PASS: no shape on layer 134 under tdi
   liberty-match FAIL: 20 figures differ by more than 50 ps or are missing   (slow)
   liberty-match FAIL: 11 figures differ by more than 50 ps or are missing   (typical)
   liberty-match FAIL: 10 figures differ by more than 50 ps or are missing   (fast)
   clock-slew not applicable: no file in constraints/ sets set_max_transition on clock paths
   BENCH PASS   (make bench-field: 1,833,690 clocks, 65,376 bytes, 24.4 s)

``make`` ended with exit status 2 because ``liberty-match`` failed. The two
misses, the slew pins and the Liberty match, are the subject of run 07.

The worst setup path at slow (+0.1205 ns, from the branch-metric phase
register ``u_bmu/bm_phase_onehot_o[11]`` through the add-compare-select
row 11) and the worst hold path at fast (+0.0187 ns, into ``deint2``'s
memory enable ``A_MEN``) are in ``runs/06-worst-paths.txt``, excerpted from the
sign-off command's reports. The layout picture ``runs/tdi_layout.png``
is of run 03's layout, which run 06 rebuilt exactly.
