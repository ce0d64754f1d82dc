=================
Integration notes
=================

``tdi`` is placed four times in a column, one copy per channel, between
each channel's equalizer and its Reed-Solomon decoder. The copies abut
north to south, and each copy's ``chan_id_i`` is strapped to its channel.

Placement and abutment
======================

The macro is a rectangle 1.5 times as tall as wide. Every south output
sits at the same x offset and on the same layer (Metal2) as its north
input, so a copy's south pins land on the north pins of the copy below
when the two outlines touch. West and east pins are on Metal3. The clock
pin ``clk`` is on the west edge at mid height.

The configuration stream and the scan chains pass through every copy. The
top of the column takes the chip's configuration stream and scan inputs,
and the bottom copy's south pins return them. Each copy registers the
configuration stream once, so a word reaches copy ``c`` (0 at the top)
``c`` clocks after it enters, and a packet is taken by the copy whose
channel ID it carries. Each scan chain ends in a lockup latch beside its
south pin, which gives the next copy half a shift period of hold margin,
whatever the clock balance between copies.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Outside delay
     - Note
   * - west (``eq_*``, ``chan_id_i``)
     - 3.8 ns
     - from the equalizer
   * - east (``rs_*``)
     - 3.4 ns
     - to the RS decoder
   * - east (``bist_*``)
     - 4.3 ns
     - registered at the east edge on both sides
   * - north and south
     - 3.0 ns
     - each copy keeps its own path to 3.0 ns, so two abutted copies meet
       8.26 ns together

Budgets count from the mean clock arrival at the block's registers. The
clock insertion from ``clk`` to the registers is at most 2.7 ns at the
slow corner, with at most 0.6 ns of skew, so the chip's tree can balance
the four copies against the equalizers and the RS decoders. The Liberty
models give the insertion of the routed block.

Power
=====

The block's VDD and VSS pins are the full-height TopMetal1 straps. The
block draws nothing on TopMetal2, which belongs to the chip's grid. The
chip's grid joins the TopMetal1 straps from TopMetal2.

Test
====

``test_mode_i`` holds every macro's enables low, so scan shift and capture
never operate a memory. The memories are tested through the BIST port on
the east edge with ``test_mode_i`` low. The BIST port of each copy is its
own. The interface description gives the BIST sequence and latencies.

Hand-off views
==============

In the Liberty models an output pin's capacitance is its net inside the
block, and the output arcs are indexed by the whole net capacitance, so a
timer adds the pin's capacitance to the load outside, as OpenSTA does. The
models carry no on-chip-variation derate; the chip's own derate applies to
them.

``make views`` writes the GDS, the LEF abstract, Liberty models at the
slow, typical and fast corners, the final netlist, SPEF and the SDC of
both modes under ``build/views``, and the pin-order file
``flow/pin_order.cfg`` is the one that placed the pins.
