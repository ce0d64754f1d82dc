=====================================================================
Runs 26 and 27: releases 1.3 and 1.3.1 with the reset run's read-back
=====================================================================

Commit c600247 adds three epochs to the end of the reset run: a start, 2
segments and a drained point, a reset with 20 idle clocks, a start of 200
symbols (too short to deliver a byte), a drained point and a BIST
session. The model keeps the deinterleaver's lanes across a reset that
follows a drained point, so the session reads back the lanes of the
2-segment epoch. ``eco/mute.patch`` was regenerated against the new
model and generator. The RTL, the constraints and every flow script are
those of d180cf1.

The change answers a fault of ``tdi_traceback`` that every bench run
passed: ``byte_valid_o <= 1'b1`` in its reset branch. Each engine then
offers a byte after every reset, and the deinterleaver writes the two as
stream bytes 0 and 1 before the next start. The first two bytes after
that start write the same lanes again before any byte is valid, so the
east pins never show the fault, and every earlier read-back came after
those bytes. With the fault in a copy of the RTL, the new reset run
fails on release 1.3's tree and on release 1.3.1's:

.. code-block:: text

   error at edge 312335: bist_dout_o is 67fb8000, expected 67fb8021 under mask ffffffff
   BENCH FAIL 2 errors, the first: bist_dout_o is 85101300, expected 85101347 under mask ffffffff

The unchanged RTL passes the same run (316,710 clocks, 316,905 on
release 1.3.1's tree).

Release runs
============

Clean clones of c600247 were laid next to the locked limits, with
``build/`` linked to empty folders, and ran side by side

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release          (run 26, 68 minutes, exit 0)
   make mute-signoff SIGNOFF_ARGS=--release     (run 27, 71 minutes, exit 0)

.. code-block:: text

   run 26:  PASS  bench        13 of 13 items passed, 32 s
            PASS  gatesim      20 of 20 items passed, 682 s
            PASS  mutants      2 of 2 items passed, 741 s
            PASS  faults       12 of 12 items passed, 406 s
            PASS  record       17 of 17 items passed, 0 s
            SIGNOFF PASS tdi: 32 passed; not applicable: frozen, levels
   run 27:  PASS  bench        13 of 13 items passed, 59 s
            PASS  frozen       4 of 4 items passed, 82 s
            PASS  gatesim      20 of 20 items passed, 618 s
            PASS  mutants      2 of 2 items passed, 681 s
            SIGNOFF PASS tdi: 32 passed; not applicable: levels, faults

Every own check that ``make signoff`` and ``make mute-signoff`` run
passed, and so did the field run on the RTL in run 26 (65,376 of 65,376
bytes). The gate-level runs of both include the new reset run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 26
     - Run 24
     - Run 27 (run 25)
   * - setup, func, slow
     - +0.514 ns
     - +0.514 ns
     - +0.475 ns (+0.475)
   * - hold, func, fast
     - +0.037 ns
     - +0.037 ns
     - +0.036 ns (+0.036)
   * - shift recovery at slow, removal at fast, from ``rst_ni``
     - +12.585, +0.195 ns
     - +12.585, +0.195 ns
     - +12.588, +0.195 ns (the same)
   * - power on the workload, typical
     - 11.232 mW
     - 11.232 mW
     - 11.233 mW
   * - mutants, default draw
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - bench simulation (``rtl_simulation_s``)
     - 24.3 s
     - 23.0 s
     - 17.0 s (25.9 s)
   * - ``frozen``
     -
     -
     - 0 cells changed, 413 nets rerouted (the same)

The rebuilt LEF and Liberty views equal the committed ones in run 26, and
release 1.3.1's Liberty views equal ``views/mute`` in run 27. The ECO took
the same 13 spares and the same spare diode as in runs 22 and 25. The
four surviving mutants of the default draw are those of run 24, and the
draw does not include the reset fault above.

Not run: the field run on either release netlist (the netlists and the
field vectors are unchanged), and on release 1.3.1 the own checks that
run 25 did not run either.
