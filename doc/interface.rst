=========
Interface
=========

This is what a user of ``tdi`` sees at its ports and in its register. The
decoding itself (framing, starts, branch metrics, traceback, stream order
and the deinterleaver) is defined in the specification, sections Signal and
Decoder.

Ports
=====

Inputs are sampled and outputs change at the rising edge of ``clk``. The
pin edge is where the port sits on the macro outline.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     - west
     - clock, 117.5 MHz in function, 50 MHz in scan shift
   * - ``rst_ni``
     - 1
     - in
     - west
     - reset, active low, asynchronous assertion
   * - ``eq_sym_i``
     - 10
     - in
     - west
     - soft symbol, two's complement, levels at odd multiples of 32
   * - ``eq_valid_i``
     - 1
     - in
     - west
     - a symbol is present in this cycle
   * - ``eq_seg_sync_i``
     - 1
     - in
     - west
     - with the first data symbol of a data segment
   * - ``eq_field_sync_i``
     - 1
     - in
     - west
     - with the first data symbol of the first data segment of a field
   * - ``eq_comb_i``
     - 1
     - in
     - west
     - co-channel comb requested, read at field boundaries
   * - ``chan_id_i``
     - 2
     - in
     - west
     - strapped channel ID, static
   * - ``rs_byte_o``
     - 8
     - out
     - east
     - deinterleaved byte
   * - ``rs_valid_o``
     - 1
     - out
     - east
     - ``rs_byte_o`` carries a byte in this cycle
   * - ``rs_seg_start_o``
     - 1
     - out
     - east
     - the byte is the first of an RS block
   * - ``bist_en_i``
     - 1
     - in
     - east
     - SRAM test mode
   * - ``bist_sel_i``
     - 3
     - in
     - east
     - macro select
   * - ``bist_addr_i``
     - 9
     - in
     - east
     - word address
   * - ``bist_din_i``, ``bist_bm_i``
     - 32, 32
     - in
     - east
     - write data and bit mask
   * - ``bist_men_i``, ``bist_wen_i``, ``bist_ren_i``
     - 1, 1, 1
     - in
     - east
     - memory, write and read enables
   * - ``bist_dout_o``
     - 32
     - out
     - east
     - read data of the selected macro
   * - ``cfg_data_i``, ``cfg_valid_i``, ``cfg_last_i``
     - 16, 1, 1
     - in
     - north
     - configuration stream from the copy above
   * - ``cfg_data_o``, ``cfg_valid_o``, ``cfg_last_o``
     - 16, 1, 1
     - out
     - south
     - the same stream, one clock later
   * - ``scan_in_i``, ``scan_out_o``
     - 8, 8
     - in, out
     - north, south
     - scan chains
   * - ``scan_en_i``, ``scan_en_o``
     - 1, 1
     - in, out
     - north, south
     - scan enable and its buffered copy
   * - ``test_mode_i``, ``test_mode_o``
     - 1, 1
     - in, out
     - north, south
     - test mode and its buffered copy

Every south output sits at the same x offset as its north input, so copies
abut and chain.

Symbols
=======

A symbol is taken in every cycle with ``eq_valid_i`` high, at most one per
clock and at most 12 in any 72 consecutive clocks. The sync inputs and
``eq_comb_i`` are read only with ``eq_valid_i``. The decoder takes symbols
only while it runs (section Starts and framing of the specification).
Beyond the rate limit the survivor ring or a traceback queue can overflow,
and the output can then stop until the next start.

Bytes
=====

``rs_valid_o`` is high for one clock with each delivered byte, and bytes
come in stream order. Their spacing is not fixed, but within the rate
limit, with MUTE clear and while the decoder runs, output byte ``n`` leaves
at most 298 clocks after the edge that samples the last of the symbols
whose survivor writes request the tracebacks of stream bytes up to ``n``:
the one that requests ``n``, or a later symbol of the same 12 (the
specification's Survivor control section derives the bound). In release 1.3.1 the MUTE
field can hold back whole RS blocks (section MUTE). ``rs_seg_start_o`` is
high only together with ``rs_valid_o``. ``rs_byte_o`` holds the last byte
delivered while ``rs_valid_o`` is low, and is 0 after reset and after every
start or stop of the decoder, from the edge that the specification gives
(section Starts and framing). After a start no byte is valid until 10,608
stream bytes have entered the deinterleaver.

Configuration
=============

Packets
-------

Configuration words travel on ``cfg_data_i`` with ``cfg_valid_i``. A word
with bit 15 set is a header, and a word with bit 15 clear is data:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Meaning
   * - header
     - 15
     - 1
   * -
     - 14:13
     - channel ID of the copy that takes the packet
   * -
     - 12:8
     - ignored
   * -
     - 7:0
     - register address of the first data word
   * - data
     - 15
     - 0
   * -
     - 14:0
     - value for the next register address

A packet is a header followed by its data words, the ``i``-th data word
going to address ``A + i``. ``A + i`` is not taken modulo 256, so data
words past address 255 are ignored. ``cfg_last_i`` marks the final word of the
packet, which can be the header. A copy takes a packet whose header
carries its ``chan_id_i`` and writes all its data words when the last word
arrives. Data words with no header since the copy's reset, after a header
for another channel, or after the last word of a packet, are ignored. A header before the last word of
the previous packet drops that packet unwritten. Words for addresses that
hold no register are ignored.

Every copy forwards every word, valid or not, to ``cfg_*_o`` one clock
later. These flops have no reset and ignore the copy's reset, so a copy in
reset still forwards the stream. While the copy is in reset it takes no
word, so a packet that overlaps the reset is dropped whole.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Address
     - Bits
     - Reset
     - Field
   * - 0
     - 0
     - 1
     - ENABLE: decoder enable, taken at each field boundary
   * - 0
     - 2:1
     - 0
     - COMB: 0 follow ``eq_comb_i``, 1 comb off, 2 comb on, 3 as 0
   * - 0
     - 3
     - 0
     - MUTE: 1 delivers no byte at the east edge, taken at each RS block
       start (release 1.3.1 only)
   * - 0
     - 14:4
     - 0
     - not stored, ignored on write

A write whose last word is sampled at the north pins at edge ``E`` is held
in the register from edge ``E + 1``. A field boundary whose symbol is sampled
at the west pins at edge ``F`` uses the register as it is after edge ``F``.
So a write with ``E + 1 <= F`` takes effect at that boundary, and a later
one at the next.

Release 1.3 has no MUTE field. It stores bits 2:0 alone and ignores bit 3
on write, so a packet with bit 3 set has the same effect there as one with
bit 3 clear.

MUTE
----

MUTE silences one channel's RS decoder while the channel's decoder keeps
running. While MUTE is in effect, ``rs_valid_o`` and ``rs_seg_start_o``
stay low and ``rs_byte_o`` holds the last byte delivered. The input stage,
the decoder, the traceback and the deinterleaver run on as before, so the
first byte after the mute is lifted is current and no pipeline has to
refill.

MUTE takes effect, when set and when cleared, only at an RS block start.
The value in the register decides, at each byte that would leave with
``rs_seg_start_o``, whether that byte and every byte up to the next block
start are delivered. The RS decoder therefore sees whole blocks of 207
bytes only. A write that sets MUTE and a second write that clears it again
before the next block start leave the output unchanged.

The edges are counted at the pins. The last word of the write is sampled
on ``cfg_*_i`` at edge ``E``. A block start would leave the east pins at
edge ``D``, that is, ``rs_seg_start_o`` would be high from ``D`` and be
sampled by the RS decoder at ``D + 1``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edges
     - Block start at ``D``
   * - ``E + 2 <= D``
     - governed by the new value, with every byte up to the next block start
   * - ``D <= E + 1``
     - governed by the old value. The new value governs the next block start,
       207 bytes later

So a write whose last word is sampled two clocks ahead of a block start
governs that block, and one sampled a clock later does not.

A stop of the decoder (loss of framing, ENABLE found clear at a field
boundary, BIST entry) changes neither MUTE nor the muted state of the
output, and ``rs_byte_o`` goes to 0 as in release 1.3. The first byte of
every epoch is a block start (stream byte 10,608), so an epoch's output is
decided by the register at that byte. A write while the decoder is stopped
or disabled, or while a BIST session runs, is stored at once and governs
from the first block start after the decoder starts again. Reset clears
MUTE and the muted state, and a packet that overlaps the reset is dropped
whole, as for the other fields.

Reset, test and BIST
====================

Reset
-----

``rst_ni`` is active low. It clears every flop of the block at once
(asynchronously), except the configuration pass-through flops, and its
release is synchronized by two flops (``tdi_reset_sync``). In test mode
(``test_mode_i`` high) the synchronizer is bypassed. ``test_mode_i`` may
change only while ``rst_ni`` is low.

The minimum reset pulse is two clock periods. The first rising edge at
which ``rst_ni`` is sampled high is ``E1``. The block's inner reset is
released after ``E2``, and the first symbol, configuration word or BIST
request that the block takes is the one sampled at ``E3``. No port takes a
transfer before that. The outputs during reset are ``rs_valid_o = 0``,
``rs_seg_start_o = 0``, ``rs_byte_o = 0``, ``bist_dout_o = 0``, and
``scan_out_o`` as the scan chains leave it.

BIST
----

The BIST port gives a tester access to each macro through the macro's own
BIST pins. Every BIST input is registered at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge (``bist_en_i`` sampled high at ``B``)
     - Action
   * - ``B``
     - the decoder stops, and every functional ``A_MEN`` is low from ``B``
   * - ``B + 2``
     - ``A_BIST_EN`` of every macro rises
   * - ``B + 3`` on
     - BIST requests sampled at the pins are forwarded to the macros at the
       next edge

A request is ``bist_men_i`` high with ``bist_sel_i`` (0 ``surv0``, 1
``surv1``, 2 to 4 ``deint0`` to ``deint2``, 5 to 7 no macro),
``bist_addr_i``, ``bist_wen_i``, ``bist_ren_i``, ``bist_din_i`` and
``bist_bm_i``, with the meaning of the macro's own ports. The read data of
a request sampled at edge ``R`` appears on ``bist_dout_o`` after edge
``R + 3``, and stays until the next read of a macro or the end of the
session, whichever comes first.

When ``bist_en_i`` is sampled low at edge ``X``, no request sampled from
``X`` on is forwarded, ``A_BIST_EN`` falls at ``X + 2``, ``bist_dout_o`` is
0 from edge ``X + 3``, and the decoder is cleared as at a start and waits
for a field sync. A field sync sampled from ``X + 3`` on starts the
decoder, and one sampled earlier may be ignored. So both memory enables
of every macro are low at the edges before and after each change of
``A_BIST_EN``, as the macro's datasheet requires. ``tdi_sram`` checks this
rule with an assertion in every simulation.

``bist_en_i`` must stay low for at least four clocks between two
sessions, so that the exit sequence ends before the next entry.

The decoder writes only the words of its own map (words 0 to 383 of
``surv0`` and ``surv1``, and the 1,326 words of the deinterleaver from
address 0 of ``deint0``). Every other word keeps what BIST last wrote.

A reset ends a BIST session at once. The macros' enable rule cannot be
kept across an asynchronous reset, so the word under access in that cycle
is undefined afterwards. Every other word keeps its contents through the
reset, and the decoder writes no word from the reset until its next
start. If ``bist_en_i`` is high at ``E3``, a new session starts with
``B = E3``.

While ``test_mode_i`` is high, ``tdi_sram`` holds ``A_BIST_EN``, ``A_MEN``
and ``A_BIST_MEN`` low, so scan shift and capture never operate a macro.
The memories are tested through the BIST port with ``test_mode_i`` low.

Scan
----

Every flop is a scan flop. Eight chains run from ``scan_in_i`` on the north
edge to ``scan_out_o`` on the south edge, stitched by location, and each
ends in a lockup latch beside its south pin. ``scan_en_o`` and
``test_mode_o`` are buffered copies of ``scan_en_i`` and ``test_mode_i``.
``scan_en_i`` is the test enable of every clock gate. The chains are
inserted in the layout, so the RTL ties ``scan_out_o`` low.

The layout also holds 57 spare flops for logic changes in metal (the
specification's Spare cells section). Each is clocked, reset and stitched
into a chain behind its nearest flop when the block is built, so a chain
is 415 to 425 flops long, spare flops included. A spare flop's data input
is tied low, so in capture it loads 0. A flop that a later change takes
into use keeps its place in the chain, and only its data input and its
functional loads change. Test patterns must be generated from the
netlist of the layout, which gives every flop's position in its chain.


Shared resources
================

Requests can meet on one resource in the places below. The outcome is
fixed in each, and none changes a delivered byte.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - survivor macro port: a decision write and a traceback read in the
       same cycle
     - the write goes first and the read waits one clock. A traceback reads
       the ring before the phase has written 61 more steps, since the rate
       limit gives it at least 72 clocks per 12 steps of each phase.
   * - reorder buffer slot
     - a slot is written once per 32 stream positions. At most 24 positions
       are in flight, so a slot is free when its byte arrives. Both engines
       can write in the same clock, always to different slots.
   * - deinterleaver macro port: the read of the old byte and the write of
       the new one
     - the read goes first, and the write of the same word follows one
       clock later. The next access to that word comes 52 bytes later.
   * - configuration register: a write and its use at a field boundary
     - a write whose last word is sampled at edge ``E`` is used at a field
       boundary sampled at edge ``F`` when ``E + 1 <= F``, otherwise at the
       next field boundary.
   * - configuration register: a MUTE write and a block start (release
       1.3.1)
     - a write whose last word is sampled at edge ``E`` governs a block
       start that leaves the east pins at edge ``D`` when ``E + 2 <= D``,
       otherwise the next block start.
   * - a macro: the BIST port against the decoder
     - BIST entry stops the decoder first. No functional access reaches a
       macro from the entry edge ``B`` until the decoder starts again after
       BIST exit.
   * - a configuration packet against the copy's reset
     - the packet is dropped whole. The words still pass to the south edge.
