================================
Run 25: release 1.3.1 signed off
================================

Run 25 is the release run of release 1.3.1 at commit d180cf1. Against
run 22 (b5e03da) the commit changes only what run 24 names: the shift
mode's constraints time ``rst_ni`` against ``clk``, the sign-off
configurations (``signoff/tdi_mute.toml`` among them) give ``rst_ni``
that window, and ``runs/signoff.csv`` was renewed from run 23. The
patch, the ECO script and release 1.3's database that it starts from are
unchanged.

A clean clone of d180cf1 was laid next to the locked limits, with
``build/`` linked to an empty folder, and one invocation

.. code-block:: text

   make mute-signoff SIGNOFF_ARGS=--release

rebuilt release 1.3's layout from the RTL (8 threads), ran the ECO on its
final database, wrote the views of release 1.3.1, built and synthesised
the patched copy, ran the sign-off command with the release bars
(``-j 8``) and then the own checks on the ECO's layout and views. It took
103 minutes beside run 24 and exited with status 0. ``make mute-layers``
ran afterwards in the same clone.

An earlier release run of release 1.3.1 from febf918 was stopped in its
ECO stage, since its sign-off would have failed the ``sdc`` item that
run 23 found.

The ECO
=======

The ECO took the same 13 spare gates and the same spare diode as in
run 22 (``mute eco: 13 spares used: ...``, ``mute eco: antenna on
mute_field_3, spare_12_antennanp taken``). The base databases of the
flow and of release 1.3's ECO stage equal run 24's byte for byte.

Sign-off
========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 107 s
   PASS  frozen       4 of 4 items passed, 116 s
   PASS  sdc          20 of 20 items passed, 234 s
   PASS  drc          3 of 3 items passed, 506 s
   PASS  lvs          10 of 10 items passed, 452 s
   PASS  ir           2 of 2 items passed, 768 s
   PASS  gatesim      20 of 20 items passed, 895 s
   PASS  rtl          6 of 6 items passed, 908 s
   PASS  mutants      2 of 2 items passed, 981 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdi: 32 passed; not applicable: levels, faults

(excerpt; every other check passed too). Release 1.3.1 is signed off at
d180cf1. ``frozen`` counted 0 cells added, removed, resized or moved and
413 nets rerouted, with the base layers, pins, pin order and outline
unchanged. ``rebuilt`` found release 1.3's committed LEF equal to the
ECO's and the committed ``views/mute`` Liberty equal to the rebuilt one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 25
     - Run 22
   * - Setup, func, slow
     - +0.475 ns
     - +0.475 ns
   * - Hold, func, fast
     - +0.036 ns
     - +0.036 ns
   * - Recovery from ``rst_ni``, shift, slow
     - +12.588 ns against ``clk``
     - against the 8.51 ns bound, not against ``clk``
   * - Removal from ``rst_ni``, shift, fast
     - +0.195 ns
     - not checked
   * - Recovery, func, slow, and removal, func, fast
     - +5.177 ns, +0.649 ns
     - not in run 22's record
   * - Port skew over the registers on port paths, slow
     - 0.311 ns over 3,365 registers
     - 0.224 ns over the data ports' registers
   * - Power on the workload, typical
     - 11.233 mW
     - 11.233 mW
   * - Static IR drop
     - 0.106%
     - 0.106%
   * - Bench simulation
     - 25.9 s
     - 35.9 s
   * - Mutants, coverage
     - 93% and 90%, 99.6% and 98.8%
     - 93% and 90%, 99.6% and 98.8%

Layers
======

``make mute-layers`` gave the figures of run 22 line for line: 11 of 35
layers differ, all eleven metal and via layers from Metal1 to TopMetal1,
and every base layer is equal.

Own checks
==========

.. code-block:: text

   scan-shift PASS: 8 chains, lengths 425 417 420 420 415 416 424 420
   clock-tree slow func PASS   (and slow shift, typ and fast in both modes)
   reset-tree slow func PASS   (and slow shift, typ func)
   abutment PASS: 26 registered pairs
   lef-offsets PASS: 196 signal pins on their edges, 28 north and south pairs at equal offsets (outline 971.04 by 1456.56 um)
   no-topmetal2 PASS: no shape on layer 134 under tdi (70 child cells, 212 cells in all)
   liberty-match PASS: 315 figures within 50 ps          (slow, typ and fast; worst 24 ps)
   sdc-equivalence PASS: 42693 figures in 6 comparisons within 0.1 ps
   column slow func: 78 pins timed across 3 abutments, worst setup 1.9832 ns, worst hold 1.1550 ns
   column slow func PASS   (and fast func, slow shift, fast shift)

``x-check``, ``spare-cells`` and ``port-parasitics`` were not run on
release 1.3.1, as in run 22 (README, section What is closed and what is
open), and no field run was made on its netlist.
