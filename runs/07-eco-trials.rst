=====================================
Run 07: ECO trials on run 03's layout
=====================================

Run 07 is four trials of the ECO (``flow/eco.tcl``) on run 03's routed
database, each in a scratch work folder, to decide how the ECO stage is
built. It also found the cause of the Liberty-match miss. The figures below
come from the trials' own logs; no sign-off ran on their databases.

Slews before the ECO
====================

The views' extraction (the kit's rules, capacitance 12% up) gives the same
slews as the sign-off command's slow SPEF, pin for pin. Twenty-eight SRAM
inputs lay over 85% of the SRAM's 0.5952 ns limit:

.. code-block:: text

   eco before: u_deint/u_deint1/u_macro/A_BM[16]             0.7519 ns
   eco before: u_deint/u_deint0/u_macro/A_ADDR[2]            0.5975 ns
   eco before: u_survivor/u_surv1/u_macro/A_ADDR[5]          0.5853 ns
   ...
   eco before: 28 SRAM inputs over 0.5059 ns

They are 18 nets: deinterleaver address and mask nets from the south-east
corner up to channel B, and survivor address and BIST nets to channel A.
The ECO puts a ``sg13g2_buf_4`` at the centre of each net's SRAM pins more
than 100 um from its driver.

Trials
======

1. ECO in a new session on ``5_2_route.odb``, with only the changed nets
   unrouted: the detailed router stopped while reading the block's own
   wires.

   .. code-block:: text

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(301.44, 0.84) end=(301.92, 1.26),
                       layer Metal2 on net scan_out_o[6]

   Every reported wire ends on a port pin or an SRAM pin with an explicit
   extension, as in ``( 301440 840 0 )`` of the DEF.

2. As 1, with the output port drivers resized and the wires of all 634
   nets on a port or SRAM pin taken off: the router's first pass reported
   166,066 violations, against 7,005 for the whole block from guides in
   run 03. The trial was stopped.

3. As 2, with every signal wire taken off and the block routed again from
   its guides (6 threads, 51 minutes): clean, and every SRAM input under
   the limit (worst 0.5795 ns), but the worst setup slack at slow fell
   from +0.12 to -0.28 ns, on a decoder path whose nets had changed
   (``place7855`` drives 0.145 pF, against 0.134 pF before).

4. ECO after the detailed route in the same session (``POST_DETAIL_ROUTE_TCL``),
   from ``5_1_grt.odb`` (7 threads, 57 minutes). The route repeated run
   03's exactly (7,005, 1,574, 1,301 ... 0 violations); the ECO's second
   route started from 737 violations and ended clean, with no antenna
   violation. Every SRAM input ended under the limit (worst 0.5348 ns),
   but the worst setup slack fell from +0.12 to -0.36 ns: the same decoder
   net went from 0.134 to 0.151 pF. This trial also resized the
   ``sg13g2_buf_2`` drivers of ``cfg_*_o``, whose nets run about 1,100 um
   down the west half past that path.

Run 08 was a clean ``make signoff`` of trial 4 without the ``cfg_*_o``
drivers (commit 3bdb727). Its route repeated run 03's, and after the ECO
the worst setup slack was again -0.37 ns on the same net (0.166 pF), so
resizing the ``cfg_*_o`` drivers was not the cause. The resized
``sg13g2_buf_1`` port drivers had their input nets rerouted too, and those
nets run up to 1,100 um from the pass-through flops down the west half,
past that path, which was taken for the cause; run 11 showed it was not
(its record). Run 08 was stopped after the ECO. Run 09 (commit a1955cc)
added 0.2 ns of setup margin to the repairs before routing. The committed
ECO puts a ``sg13g2_buf_4`` after each ``sg13g2_buf_1`` port driver, and
repairs timing once on the extracted block if its route leaves a miss
(run 11).

Liberty match
=============

``write_timing_model`` writes an output's net capacitance inside the block
as the pin's capacitance, and its table is indexed by the net's whole
capacitance. OpenSTA, reading the slow view in a wrapper with 0.01 pF on
``cfg_data_o[3]``, added the two:

.. code-block:: text

   0.256    0.814    2.937    2.937 ^ u/cfg_data_o[3] (tdi)

against 2.948 ns in the routed block. The check had read the table at the
load alone (2.390 ns), which made the 0.558 ns miss of runs 04 and 06.
Read as OpenSTA reads it, the slow view of run 03 missed instead on 38
outputs driven by ``sg13g2_buf_1``, all later than the block by 50 to
68 ps; typical and fast passed. With ``output451`` (``rs_byte_o[7]``) and
``output425`` (``bist_dout_o[9]``) resized to ``sg13g2_buf_4`` in a scratch
session, the view read 26 and 28 ps later than the block, against 87 and
97 ps with ``sg13g2_buf_1`` in the same session. The ECO therefore gives
the ``sg13g2_buf_1`` output drivers a ``sg13g2_buf_4``.

Removing the mode's derate from the view session changed no output figure.
