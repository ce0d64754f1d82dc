=================
Integration notes
=================

``tdi`` is placed four times in a column, one copy per channel, between
each channel's equalizer and its Reed-Solomon decoder. The copies abut
north to south and pass the configuration stream, the scan chains, the
scan enable and the test mode from copy to copy. Everything else at the
chip level connects to each copy's west and east pins.

The figures below are those of run 20, the release run of release 1.3.
Each comes from the sign-off command's report of run 20 or from the
project's own checks on run 20's layout and on this flow's views of it,
as each says.

Placement in the column
=======================

Every copy is placed in orientation R0. Copy 0 is at the top and copy 3 at
the bottom, and the outlines abut, so the column pitch is the block's
height:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - outline of one copy
     - 971.04 x 1456.56 um
   * - pitch, copy ``c`` to copy ``c + 1``
     - 1456.56 um south
   * - column
     - 971.04 x 5826.24 um
   * - layers used inside the outline
     - Metal1 to TopMetal1

Any other orientation breaks the chain, because the south pins of one copy
would then not face the north pins of the next at the same offsets.

Each south pin of a copy lies at exactly the x offset of its north partner,
on Metal2, so the two pin shapes touch on the common edge and no wire is
needed between them. These 28 pairs meet at every abutment:

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - South pin of copy ``c``
     - North pin of copy ``c + 1``
     - Pairs
   * - ``cfg_data_o[15:0]``
     - ``cfg_data_i[15:0]``
     - 16
   * - ``cfg_valid_o``, ``cfg_last_o``
     - ``cfg_valid_i``, ``cfg_last_i``
     - 2
   * - ``scan_out_o[7:0]``
     - ``scan_in_i[7:0]``
     - 8
   * - ``scan_en_o``, ``test_mode_o``
     - ``scan_en_i``, ``test_mode_i``
     - 2

The LEF abstract of run 20's layout has all 196 signal pins on their
edges and the 28 pairs at identical offsets (own check ``lef-offsets``).
The chip drives the north pins of copy 0 and receives the south pins of
copy 3. West and east pins are on Metal3, and ``clk`` is at mid height on
the west edge.

Channel ID
----------

``chan_id_i`` is a static strap on the west edge. The four copies must be
strapped to four different values, each copy to its channel, because a
configuration packet is taken by the copy whose ID its header carries. The
strap is constrained like the other west inputs, which a tie cell at the
chip level meets.

Timing across the abutments
---------------------------

Each copy registers the configuration stream once, so a word reaches copy
``c`` ``c`` clocks after it enters copy 0. Each scan chain ends in a
lockup latch beside its south pin, which gives the next copy half a shift
period of hold margin, whatever the clock balance between copies. Each
copy holds its own side of an abutment to 3.0 ns from the mean clock
arrival, so two copies together spend at most 6.0 ns of the 8.26 ns that
remain of the period after uncertainty.

The column check (``make column``) times a flat netlist of four copies,
each with its own parasitics, with one clock edge at every ``clk`` pin, the
block's uncertainty and 5% on-chip variation. A net across an abutment is
timed as one net, from the driver in copy ``c`` through both copies'
wiring. On run 20's views every path across the three abutments met:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner
     - Paths
     - Worst setup slack
     - Worst hold slack
   * - func, slow
     - ``cfg_*``
     - 5.332 ns
     - 1.155 ns
   * - func, fast
     - ``cfg_*``
     - 7.120 ns
     - 0.389 ns
   * - shift, slow
     - ``scan_*``
     - 7.729 ns
     - 10.782 ns
   * - shift, fast
     - ``scan_*``
     - 8.922 ns
     - 10.258 ns

Paths in the other mode (``scan_*`` in function, ``cfg_*`` in shift) met
too. The Liberty models give every pair 0.15 to 0.26 ns more setup slack
and 0.12 to 0.16 ns more hold slack than the column (own check
``abutment`` on run 20's views). The models carry no on-chip-variation
derate, which the chip applies itself. Timed without the derate (``make
column CHECK_COLUMN_DERATE=0`` on run 20's views), the column's setup slack
lies 7 ps below to 50 ps above the models', and its hold slack 49 to 55 ps
below them. The hold difference is the 0.05 ns hold uncertainty, which the
column's mode files apply and the abutment check leaves to the chip. The
largest setup difference, 50 ps, is that of ``scan_out_o[2]`` in shift
mode.

Clock
=====

``clk`` runs at 117.5 MHz (8.51 ns) in function and 50 MHz (20.0 ns) in
scan shift. The chip's tree must deliver the same edge to the four copies
within the skew that its own budget allows, and balance them against the
equalizers and the Reed-Solomon decoders with these insertions:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean arrival at the registers
     - Registers
     - Macro clock pins
     - Liberty model, min to max
   * - slow
     - 1.546 ns
     - 1.323 to 1.860 ns
     - 1.132 to 1.288 ns
     - 1.026 to 1.757 ns
   * - typical
     - 0.956 ns
     - 0.816 to 1.139 ns
     - 0.694 to 0.777 ns
     - 0.640 to 1.083 ns
   * - fast
     - 0.620 ns
     - 0.527 to 0.739 ns
     - 0.445 to 0.494 ns
     - 0.424 to 0.724 ns

The mean arrival is the sign-off command's figure of run 20 (release 1.3),
with the mode's derates and an ``sg13g2_buf_8`` driving ``clk``, averaged
over the register clock pins. The register and macro columns come from the
own check ``clock-tree`` on run 20's layout, with the same driver and
without derates. The Liberty column is the rising-edge insertion that the
models of run 20's layout carry, counted from the pin with an ideal edge.
The skew among flops is 0.537 ns at slow and 0.213 ns at fast, within the
0.6 ns allowed. The 57 spare flops are sinks of the tree and are counted
among the registers. Release 1.2's tree (run 18) arrived 0.063 ns earlier
at slow (mean 1.483 ns) with 0.513 ns of skew, and release 1.1's about
0.25 ns later (mean 1.796 ns) with 0.362 ns.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers (table
above). Every port has a minimum delay of 0: an input must not change
before that arrival, and the chip's capture of an output may need no hold
time after it. The chip's side of each path must meet:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Chip's side
     - Driver at the chip
     - Load on an output
   * - west inputs (``eq_*``, ``chan_id_i``)
     - 3.8 ns
     - ``sg13g2_buf_2`` or stronger
     - 
   * - east outputs (``rs_*``)
     - 3.4 ns
     - 
     - 20 fF at most
   * - BIST inputs and ``bist_dout_o``
     - 4.3 ns
     - ``sg13g2_buf_2`` or stronger
     - 20 fF at most
   * - north inputs of copy 0, south outputs of copy 3
     - 3.0 ns
     - ``sg13g2_buf_2`` or stronger
     - 10 fF at most
   * - ``rst_ni``
     - asynchronous in function mode; 3.8 ns in test mode (section Reset
       and test mode)
     - ``sg13g2_buf_2`` or stronger
     - 
   * - ``clk``
     - 
     - ``sg13g2_buf_8`` or stronger
     - 

The block itself allows 5.26 ns outside at the north and south pins,
because each copy holds its own side to 3.0 ns. The chip's budget at copy
0 and copy 3 is the customer's 3.0 ns. Inside an abutment no chip budget
applies.

The block's side of run 20's layout leaves this slack in function mode
(own check ``port-parasitics``, which reads the same figures from the
views' SPEF and from the sign-off command's extraction). At the north and
south pins the slack is counted against the 5.26 ns outside. Shift mode
leaves more setup slack on every group and the same hold slack.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - Worst setup slack, slow
     - Worst hold slack, fast
   * - west inputs
     - 2.796 ns (``chan_id_i[1]``)
     - 0.068 ns (``eq_valid_i``)
   * - east outputs
     - 3.708 ns (``rs_byte_o[2]``)
     - 0.244 ns (``rs_valid_o``)
   * - BIST inputs and ``bist_dout_o``
     - 2.546 ns (``bist_men_i``)
     - 0.037 ns (``bist_en_i``)
   * - north inputs
     - 1.497 ns (``scan_in_i[2]``)
     - 0.102 ns (``scan_in_i[7]``)
   * - south outputs
     - 1.274 ns (``cfg_last_o``)
     - 0.180 ns (``cfg_data_o[11]``)

Reset and test mode
===================

``rst_ni`` of every copy may come from one chip reset. It is asserted
asynchronously and released through the block's two-flop synchronizer, and
a pulse must last at least two clock periods. The first transfer that a
copy takes is the one sampled at the third rising edge that samples
``rst_ni`` high. The synchronizer drives the reset of every register, the
spare flops' included, through the block's own buffer tree
(specification, section Reset tree). The configuration pass-through flops
have no reset, so a copy in reset still forwards the stream to the copies
below it.

The chip drives ``scan_en_i`` and ``test_mode_i`` of copy 0 only. Each copy
passes a buffered copy to the next through the abutment, so both settle
through four copies and are held static within each mode:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Mode
     - ``test_mode_i``
     - ``scan_en_i``
     - Memories
   * - function
     - 0
     - 0
     - operated by the decoder
   * - scan shift
     - 1
     - 1
     - enables held low
   * - scan capture
     - 1
     - 0
     - enables held low
   * - BIST
     - 0
     - 0
     - operated through the BIST port

``test_mode_i`` may change only while ``rst_ni`` is low. ``tdi_sram``
forces ``A_BIST_EN``, ``A_MEN`` and ``A_BIST_MEN`` low with
``test_mode_i``, so a change while a BIST session or a scan capture holds a
memory enable high moves ``A_BIST_EN`` beside that enable, against the
macro's rule. With ``rst_ni`` low every register that drives a macro
enable is clear, and the inner reset is low in both modes.

Test mode bypasses the reset synchronizer, so the tester drives every
flop's reset directly. In test mode ``rst_ni`` is therefore a clocked
input with the window of the west inputs: its release (the rise of
``rst_ni``) may come only from 0.0 to 3.8 ns after the mean clock arrival
at the block's registers that follows a rising ``clk`` edge. Its
assertion clears the registers asynchronously at any time. Sign-off's
shift mode checks recovery and removal from ``rst_ni`` at every register
against this window, and the plain SDC of shift mode carries it as an
input delay. In run 23 the worst slacks are 12.59 ns of recovery at slow
and 0.195 ns of removal at fast. Scan capture is not a sign-off mode. Its
reset reaches the registers through the same cells, and no check times it
there.

The eight scan chains enter at copy 0 and leave at copy 3. Each copy's 57 spare flops are stitched into its chains, so in
run 20's layout a copy's chain holds 415 to 425 flops and a column chain
1,660 to 1,700, with one lockup latch per copy (own check ``scan-shift``):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Flops in a copy
     - Flops in the column
   * - 0
     - 425
     - 1,700
   * - 1
     - 417
     - 1,668
   * - 2
     - 420
     - 1,680
   * - 3
     - 420
     - 1,680
   * - 4
     - 415
     - 1,660
   * - 5
     - 416
     - 1,664
   * - 6
     - 424
     - 1,696
   * - 7
     - 420
     - 1,680

BIST port
=========

Each copy has its own BIST port on its east edge, so the chip has four,
and the copies can be tested at the same time. Every BIST input is
registered at the east edge. ``test_mode_i`` must be low. The port works
as the interface description (section BIST) defines it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Action
   * - ``B``: ``bist_en_i`` sampled high
     - the decoder stops, and the functional memory enables are low
   * - ``B + 3`` and later
     - a request sampled at the pins reaches the macro at the next edge
   * - ``R``: a read request sampled
     - its data is on ``bist_dout_o`` after edge ``R + 3``
   * - ``X``: ``bist_en_i`` sampled low
     - no later request is forwarded, and the decoder waits for a field
       sync

``bist_sel_i`` selects ``surv0``, ``surv1`` and ``deint0`` to ``deint2``
with 0 to 4. ``bist_en_i`` must stay low for at least four clocks between
two sessions, and a reset ends a session at once.

Power
=====

The block's supply pins are full-height TopMetal1 straps, 2.2 um wide, on
a 75.6 um pitch: 12 VDD straps from x = 60.38 um and 13 VSS straps from
x = 22.58 um (left edges, run 20's LEF). The block draws nothing on
TopMetal2, which belongs to the chip's grid. The chip's grid must join
every strap from TopMetal2. The free sites inside the outline hold
decoupling cells between ``VDD`` and ``VSS`` (specification, section
Power grid).

The static drop budget is 3% of the supply on each rail, from the chip's
supply to every cell. Run 20's sign-off report reads the block's own
share at 0.057% on VSS (0.683 mV) and 0.106% on VDD (1.27 mV), with ideal
supplies on the TopMetal1 pins, at the workload power of 11.2 mW (typical
corner). This leaves the chip's grid 2.89% on each rail from its supply to
the straps.

Keep-outs
=========

The LEF abstract obstructs Metal1 to TopMetal1 over the whole outline, so
the chip routes nothing across a copy below TopMetal2. TopMetal2 is free
over the column for the chip's grid, and run 20's GDS has no shape on it
(own check ``no-topmetal2``). Nothing may be placed between two copies,
because their outlines touch.

Hand-off views
==============

``make views`` writes under ``build/views``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``tdi.gds``
     - the layout, with the library and cell dates cleared
   * - ``tdi.lef``
     - the abstract, with the whole outline obstructed on the layers used
   * - ``tdi.v``
     - the final netlist
   * - ``tdi_slow.lib``, ``tdi_typ.lib``, ``tdi_fast.lib``
     - timing models, each written in a session with that corner alone
   * - ``tdi_slow.spef``, ``tdi_typ.spef``, ``tdi_fast.spef``
     - parasitics, with the capacitance 12% above and below nominal at
       slow and fast
   * - ``constraints/tdi_func_slow.sdc`` and the five others
     - the constraints of each mode (``func``, ``shift``) at each corner
       (``slow``, ``typ``, ``fast``) as plain SDC, with every port, delay
       and reference pin written out: time a corner with its own file
   * - ``pin_order.cfg``
     - the pin order that placed the pins

Two runs of ``make views`` on run 06's layout gave every file byte for
byte equal. Runs 15 and 16, each of which rebuilt release 1.1's layout
from an empty ``build/``, gave every file in ``build/views`` byte for byte
equal too (the GDS with its dates cleared). ``make views-commit`` copies
the LEF and the three Liberty models to ``views/``, and every run of the
sign-off command checks that the committed copies equal the ones just
built, so they must be renewed and committed with each new layout. The
copies now in ``views/`` were committed from the candidate build of commit
936eab4 (run 19) after its ECO stage, which run 20 rebuilt.

The Liberty models are written in function mode, so ``rst_ni`` appears
with its recovery arc to the reset synchronizer. In test mode its timing
is the window of section Reset and test mode, which the plain SDC of
shift mode carries and the models do not.

In the Liberty models an output pin's capacitance is its net inside the
block, and the output arcs are indexed by the whole net capacitance, so a
timer adds the pin's capacitance to the load outside, as OpenSTA does. The
models carry no on-chip-variation derate. The chip's own derate applies to
them. Every figure of run 20's models lies within 24 ps of the routed
block at all three corners (own check ``liberty-match``). The largest
differences are at slow, where the model reads the 32 ``bist_dout_o``
outputs 19 to 24 ps late and the ten ``rs_*`` outputs 21 to 23 ps late,
and at fast, where it reads ``cfg_data_o[14]`` 24 ps late.

Each plain SDC names one register as the reference of every port delay:
the register nearest the mean clock arrival at its corner, which is the
one that the mode file takes when that corner is timed alone. The files
therefore differ by corner. On this layout the reference is a register of
``u_acs/g_row[1]`` at slow, of ``u_acs/g_row[2]`` at typical and of
``u_acs/g_row[7]`` at fast. A plain SDC read at another corner than its
own moves every port figure by the spread of the two registers' arrivals
at that corner, up to 2.9 ps on this layout. Each file is written in an
OpenROAD session with its corner alone. The own check ``sdc-equivalence``
times every port path and clock pin with each plain SDC and with the mode
file, at every corner and in both modes, on the views' SPEF. It allows
0.1 ps, the last digit of its tables. In run 24 all 42,693 figures were
equal, three of them ``rst_ni``'s in shift mode. An earlier form, one plain SDC for every corner with a register
chosen nearest the mean at all three, failed this check in run 20 by up to
2.9 ps at fast. The views' SPEF gives every port path and clock pin within
0.1 ps of the sign-off command's extraction at all three corners (own
check ``port-parasitics``, runs 20, 21 and 24).

ECOs
====

A change to the logic after tape-out is made in metal on the spare
clusters (specification, section Spare cells), so that the four copies
keep their base layers. Release 1.3.1 is the first such change. It adds
the MUTE field of the configuration register (interface, section MUTE) to
release 1.3's final database, and this section gives the procedure from
that change.

Patch
-----

The RTL, model and testbench changes are one patch, ``eco/mute.patch``.
``make mute-tree`` copies the design into ``build/mute``, applies the
patch without fuzz, generates the vectors with the patched model and
writes the copy's ``design.json``. Release 1.3's own files stay as they
are, so ``make signoff`` still builds release 1.3. ``make mute-synth``
synthesises the copy's RTL on its own. Its netlist is what sign-off proves
the ECO against, and the ECO does not take its gates.

Mapping onto the spares
-----------------------

No tool computes the patch. The changed next-state functions are few:
three new registers (the held MUTE value, the MUTE field and the muted
state of the output stage) and new functions for ``rs_valid_o``,
``rs_seg_start_o`` and ``rs_byte_o``. The synthesised cones of the byte
register reach back to the SRAM read data, so copying them would take far
more gates than the spares hold. The patch is therefore drawn as gates on
the existing nets:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Spare
     - Cluster
     - Function
   * - ``sdfrbpq_1``, ``mux2_1``
     - 46, beside the configuration handler
     - held MUTE value, loaded from ``cfg_data_o[3]`` while ``data_to_zero``
   * - ``sdfrbpq_1``, ``mux2_1``
     - 39
     - MUTE field, loaded with the write value at ``commit``
   * - 3 ``buf_2``
     - 32, 29, 21
     - the field on its way to the output stage, 1,537 um in all
   * - ``nand2_1``, ``mux2_1``
     - 12, beside the output stage
     - the mute state's next value, which takes the field at a block start
   * - ``sdfrbpq_1``
     - 56
     - muted state
   * - ``inv_1``, ``nor2_1``
     - 12
     - shown valid: the delivered byte's valid and not muted
   * - ``a21oi_1`` with both inputs tied together
     - 12
     - the inverse of the shown valid, for the byte register's hold terms
   * - ``antennanp``
     - 12
     - the antenna diode of the last buffered segment

The shown valid replaces the delivered valid on the ``rs_valid_o`` flop,
on the block-start gate and on the buffer that gates the new byte into
``rs_byte_o``. Its inverse replaces the idle term on the two gates that
hold ``rs_byte_o``. These five pins are the only pins of release 1.3's
cells that move to another net. The spare flops stay on their scan
chains, clocked by the free tree and reset by the reset tree, so the MUTE
flops are scanned with the rest (own check ``scan-shift`` on the ECO's
netlist).

The script
----------

``flow/mute_eco.tcl`` runs as a flow variant of its own (``make mute``)
from release 1.3's ``6_final.odb``:

#. It finds the existing nets by structure, from the D pins of the output
   flags and the gates that drive them, and stops if the structure is not
   the one described above.
#. It takes the unused spare of each type nearest its anchor, moves the
   spare's inputs from their tie cells to the patch's nets, and rewires the
   five pins. No cell is added, removed or moved, and no fill or
   decoupling cell is touched.
#. It takes the wires off every net whose pins changed, routes them with
   incremental global routing, and runs the detailed router on the whole
   block.
#. A net over the antenna rule takes the nearest spare diode, and is
   routed again. A diode is a base-layer cell, so none is inserted.
#. The variant then gets its own final report and GDS, and ``make
   mute-views`` writes its views as release 1.3's are written.

Sign-off
--------

``signoff/tdi_mute.toml`` includes the locked limits and points at the
copy's design and bench. Its ``[frozen]`` table starts from release 1.3's
final database and keeps ``base_layers``, ``pins``, ``pin_order`` and
``outline``. Equivalence compares the ECO's netlist with the synthesised
patched RTL. Its goals keep setup slack at slow at 0.3 ns or more and the
workload power at 11.4 mW or less. The committed LEF of release 1.3 must
equal the ECO's, and the ECO's Liberty views are committed in
``views/mute``. ``make mute-signoff`` builds everything from an empty
``build/`` and runs the sign-off command and the own checks on the result.

Cost
----

The ECO took 13 spare gates and one spare diode of the 627 spare cells.
On the candidate build the stage took 35 minutes at 8 threads, most of it
in two detailed routes of the whole block, the second for the antenna
diode. Run 22, the release run of release 1.3.1, rebuilt the same
database byte for byte, and its sign-off counted 0 cells added, removed,
resized or moved, and 413 nets rerouted. Setup slack at slow fell from
0.514 to 0.475 ns, because the worst path now passes the patch's four
gates beside the output stage, and the workload power stayed at
11.23 mW. The router moved neighbouring
wires as well as the patch's, so every metal and via layer from Metal1 to
TopMetal1 differs (``scripts/layer_diff.py``, largest on Metal2 with
966 um2 and Metal3 with 868 um2), while every base layer, Contact
included, is equal. Holding the upper masks as they were would need the
held nets to be made special before the route (``signoff help closing``,
section ECOs), which was not done.
