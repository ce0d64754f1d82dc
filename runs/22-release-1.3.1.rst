================================
Run 22: release 1.3.1 signed off
================================

Run 22 is the release run of release 1.3.1, commit b5e03da: the MUTE field
of the configuration register as a metal-only ECO on release 1.3's final
database (integration notes, section ECOs). The commit holds release 1.3's
flow and design unchanged, the patch ``eco/mute.patch``, the ECO script
``flow/mute_eco.tcl``, the sign-off configuration
``signoff/tdi_mute.toml`` and the Liberty views of the candidate build in
``views/mute``.

A clean clone of b5e03da was laid next to the locked limits, with
``build/`` linked to an empty folder, and one invocation

.. code-block:: text

   make mute-signoff SIGNOFF_ARGS=--release

rebuilt release 1.3's layout from the RTL (8 threads), ran the ECO on its
final database (8 threads), wrote the views of release 1.3.1, built the
patched copy and synthesised it, ran the sign-off command with the release
bars (``-j 8``) and then the own checks on the ECO's layout and views.
It took 173 minutes and exited with status 0.

The ECO
=======

.. code-block:: text

   mute eco: spare_46_sdfrbpq_1 at 54.4 um from (231.6, 1283.3)
   mute eco: spare_46_mux2_1 at 59.8 um from (231.6, 1283.3)
   mute eco: spare_39_sdfrbpq_1 at 88.4 um from (231.6, 1283.3)
   mute eco: spare_39_mux2_1 at 99.2 um from (231.6, 1283.3)
   mute eco: spare_56_sdfrbpq_1 at 75.5 um from (718.1, 232.5)
   mute eco: spare_12_mux2_1 at 77.6 um from (718.1, 232.5)
   mute eco: MUTE field 1537 um from the output stage, 3 buffers
   mute eco: 13 spares used: spare_12_a21oi_1, spare_12_inv_1, spare_12_mux2_1, spare_12_nand2_1, spare_12_nor2_1, spare_21_buf_2, spare_29_buf_2, spare_32_buf_2, spare_39_mux2_1, spare_39_sdfrbpq_1, spare_46_mux2_1, spare_46_sdfrbpq_1, spare_56_sdfrbpq_1
   mute eco: antenna on mute_field_3, spare_12_antennanp taken

The first detailed route of the whole block began with 934 violations and
ended with none. The check after it found one net over the antenna rule,
the last buffered segment of the MUTE field, into the mux of cluster 12.
It took the spare diode of that cluster, 3.1 um from the
gate, and a second detailed route left no antenna violation. The ECO's
final database, netlist and views equal those of the candidate build of
the same ECO script byte for byte (the GDS with its dates cleared). The
base database is release 1.3's of run 21, rebuilt equal again.

Sign-off
========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        13 of 13 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  frozen       4 of 4 items passed, 161 s
   PASS  lvs          10 of 10 items passed, 598 s
   PASS  power        3 of 3 items passed, 726 s
   PASS  drc          3 of 3 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1075 s
   PASS  gatesim      20 of 20 items passed, 1140 s
   PASS  rtl          6 of 6 items passed, 1170 s
   PASS  mutants      2 of 2 items passed, 1276 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdi: 32 passed; not applicable: levels, faults

(excerpt; every other check passed too). ``frozen`` found 0 changes in the
base layers, the pins, the pin order and the outline, and counted 0 cells
added, removed, resized or moved and 413 nets rerouted. ``rebuilt`` found
release 1.3's committed LEF equal to the ECO's, and the committed Liberty
views of ``views/mute`` equal to the rebuilt ones. ``equiv`` proved the
ECO's netlist against the synthesis of the patched RTL. The record check
compared the run with release 1.3's ``runs/signoff.csv``, and every figure
lay within 2%.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3.1 (run 22)
     - Release 1.3 (run 21)
   * - Setup, func, slow
     - +0.475 ns
     - +0.514 ns
   * - Hold, func, fast
     - +0.036 ns
     - +0.037 ns
   * - Scan shift, setup at slow and hold at fast
     - +3.874 ns, +0.036 ns
     - +3.874 ns, +0.037 ns
   * - Power on the workload, typical
     - 11.233 mW
     - 11.232 mW
   * - Static IR drop
     - 0.106%
     - 0.106%
   * - Port skew, clock slew
     - 0.224 ns, 85 ps
     - 0.223 ns, 85 ps
   * - Wire length, vias
     - 1,287,075 um, 160,537
     - 1,284,627 um, 160,373
   * - Cells placed
     - 22,368
     - 22,368
   * - Bench simulation
     - 35.9 s
     - 30.0 s
   * - Mutants, coverage
     - 93% and 90%, 99.6% and 98.8%
     - 93% and 90%, 99.6% and 98.8%

The worst setup path at slow (``runs/22-worst-paths.txt``) starts at the
BIST sequencer, passes the deinterleaver's stop term, whose
``sg13g2_nor2_1`` drives 117 fF with 1.5 ns of slew as in release 1.3,
and the four gates of the patch in cluster 12, and ends on the hold term
of ``rs_byte_o[6]``. The worst hold path is still ``bist_en_i`` into
``u_bist/enable_q``.

Layers
======

``scripts/layer_diff.py`` (KLayout, hierarchical XOR of each layer) on
run 22's GDS of release 1.3 and of release 1.3.1:

.. code-block:: text

   8/0: 2767737 and 2767749 shapes, 3.754 um2 differ        Metal1
   19/0: 946938 and 946950 shapes, 19.764 um2 differ        Via1
   10/0: 1237598 and 1237696 shapes, 965.827 um2 differ     Metal2
   29/0: 473340 and 473427 shapes, 39.079 um2 differ        Via2
   30/0: 510570 and 510752 shapes, 868.096 um2 differ       Metal3
   49/0: 234599 and 234637 shapes, 8.415 um2 differ         Via3
   50/0: 69747 and 69855 shapes, 503.463 um2 differ         Metal4
   66/0: 76265 and 76288 shapes, 1.408 um2 differ           Via4
   67/0: 19995 and 20034 shapes, 90.307 um2 differ          Metal5
   125/0: 7678 and 7682 shapes, 0.706 um2 differ            TopVia1
   126/0: 4455 and 4471 shapes, 457.880 um2 differ          TopMetal1
   11 of 35 layers differ

(layer names added). Every other layer, Activ, GatPoly, Cont, the
implants, the wells and the pin and text layers among them, is equal. All
eleven metal and via masks of the block change, since the router moved
neighbouring wires of 413 nets as well as the patch's. A later ECO that
must keep some masks would make the other nets special before the route,
which this one did not.

Own checks
==========

The own checks of the same invocation (``make mute-checks``), on the
ECO's database, netlist and views:

.. code-block:: text

   scan-shift PASS: 8 chains, lengths 425 417 420 420 415 416 424 420
   clock-tree slow func PASS   (and slow shift, typ and fast in both modes)
   reset-tree slow func PASS   (and slow shift, typ func)
   abutment PASS: 26 registered pairs
   lef-offsets PASS: 196 signal pins on their edges, 28 north and south pairs at equal offsets (outline 971.04 by 1456.56 um)
   no-topmetal2 PASS: no shape on layer 134 under tdi (70 child cells, 212 cells in all)
   liberty-match PASS: 315 figures within 50 ps          (slow, typ and fast; worst 24 ps)
   sdc-equivalence PASS: 42690 figures in 6 comparisons within 0.1 ps
   column slow func: 78 pins timed across 3 abutments, worst setup 1.9832 ns, worst hold 1.1550 ns
   column fast func: 78 pins timed across 3 abutments, worst setup 3.1769 ns, worst hold 0.3892 ns
   column slow func PASS   (and fast func, slow shift, fast shift)

The chain lengths are release 1.3's: the three MUTE flops are spare flops
that were already on the chains. ``x-check``, ``spare-cells`` and
``port-parasitics`` were not run on release 1.3.1 (README, section What
is closed and what is open), and no field run was made on its netlist.
