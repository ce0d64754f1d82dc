===========================================================
tdi: ATSC 8-VSB trellis decoder and byte deinterleaver
===========================================================

``tdi`` takes one channel's equalized soft symbols on its west edge and
delivers deinterleaved bytes to the Reed-Solomon decoder on its east edge.
It is hardened in IHP SG13G2 as a hard macro and placed four times in a
column on the chip, one copy per channel. A configuration packet stream and
the scan chains enter on the north edge and leave on the south edge at the
same offsets, so the copies abut and chain.

The facts of the transmitted signal come from ATSC A/53 Part 2:2011,
RF/Transmission System Characteristics, in its sections on the data
interleaver, the trellis coder with its precoder and the 12-way trellis
interleaving, and the co-channel rejection comb. The figures that the
design and its tests need are given below.

This document is the reference for the RTL, the reference model
(``model/``) and the testbench. The ports, the configuration register, the
resets, BIST and scan are described in the interface description.

Signal
======

Field and segment
-----------------

The equalizer delivers data symbols only. A data segment has 828 data
symbols, and a field has 312 data segments, so a field holds 258,336
symbols. Segment sync symbols and the field sync segment never reach the
block.

A symbol is identified by its segment ``s`` (0 to 311, from the start of
the field) and its position ``k`` (0 to 827, within the segment).

Transmitter
-----------

Each data byte is split into four 2-bit symbols, most significant pair
first. Of a pair, the upper bit is ``X2`` and the lower bit is ``X1``.

Twelve identical trellis encoders work in turn. Encoder ``p`` holds a
precoder bit ``Y2`` and two state bits ``S1`` and ``S2``. For each pair
it takes, it computes:

.. code-block:: text

   Z2 = X2 xor Y2          (precoder output, and new Y2)
   Z1 = X1
   Z0 = S1
   next S1 = X1 xor S2
   next S2 = S1

The symbol level is ``L = 4 Z2 + 2 Z1 + Z0`` (0 to 7). The transmitted
value is ``2L - 7`` (the eight levels -7 to +7), and at the block's input
it appears scaled by 32, so the soft symbol is ``64 L - 224``.

This is the 4-state code of the standard, with parity check polynomials
``h0 = 1 + D^2`` and ``h1 = D``.

Trellis interleaving
--------------------

The symbol at segment ``s`` and position ``k`` belongs to encoder (phase)

.. code-block:: text

   p = (k + 4 s) mod 12

because the four sync symbols of each segment move the 12-way sequence on
by four. Every phase takes exactly 69 symbols of each segment. Its step
within the field is

.. code-block:: text

   t = 69 s + floor(k / 12)          (0 to 21,527)

Phase ``p`` codes its byte ``j`` (0 to 5,381 within the field) in its
steps ``4j`` to ``4j + 3``. A byte can start in one segment and end in the
next. The stream position of that byte in the field, which is its place in
the output of the transmitter's byte interleaver, is

.. code-block:: text

   s_j = floor(4 j / 69)             (segment in which the byte starts)
   n   = 12 j + ((p - 4 s_j) mod 12)

So the 12 bytes ``12j`` to ``12j + 11`` are coded in the same round of
steps. A field holds 64,584 bytes.

Byte interleaving
-----------------

The transmitter's convolutional byte interleaver has 52 branches with a
delay step of 4 bytes. Stream byte ``m`` goes to branch ``m mod 52``, and
branch ``b`` delays its bytes by ``4 b`` of its own visits. Branch 0 takes
the first byte of every field. The block undoes this with the mirror
deinterleaver (section Deinterleaver), and the two together delay every
byte by 52 x 51 x 4 = 10,608 stream positions.

The RS blocks are 207 bytes long, and a field holds exactly 312 of them,
starting with its first byte.

Co-channel comb
---------------

With an NTSC co-channel signal present, the equalizer can ask for the
receiver's comb, which subtracts from each symbol the previous symbol of the
same phase. The combed signal has 15 levels, ``64 (L - L')`` for the
present and previous levels ``L`` and ``L'`` of the phase, and the code
becomes an 8-state partial-response trellis.

Decoder
=======

Starts and framing
------------------

The decoder is idle after reset and after BIST. It starts at a field sync:
the symbol that arrives with ``eq_field_sync_i`` high while the decoder
enable (register ENABLE) is set is taken as ``s = 0``, ``k = 0``, and is
the first field boundary of the start. A start clears every part of the decoder
(metrics, comb delay line, phase, step and byte counts, Z2 registers,
traceback queues, reorder buffer, deinterleaver counts and the priming
count), which is the state after reset except for the deinterleaver's word
pointers (section Deinterleaver). Configuration
registers are not touched. Memory contents are not cleared, and are never
read before they are written again after a start.

While it runs, the decoder keeps its own count of ``k`` and ``s``
(flywheel). ``k`` wraps from 827 to 0 and ``s`` from 311 to 0 on every
symbol. The sync inputs only confirm the count. The rules are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event (while running)
     - Outcome
   * - ``eq_seg_sync_i`` with a symbol at ``k = 0``
     - none
   * - ``eq_field_sync_i`` with a symbol at ``k = 0, s = 0``
     - none (field boundary)
   * - no sync pulse at ``k = 0`` or at ``k = 0, s = 0``
     - none, the count goes on
   * - ``eq_seg_sync_i`` with a symbol at ``k != 0``
     - loss of framing: the decoder stops, then starts again at the next
       field sync
   * - ``eq_field_sync_i`` with a symbol other than ``k = 0, s = 0``
     - loss of framing: the decoder starts again at this symbol, or stops
       if ENABLE is clear

A segment of 829 or 827 symbols therefore shows up as a segment sync at
``k = 1`` or ``k = 827`` of the next segment. A symbol with
``eq_field_sync_i`` high counts as a segment sync too, whether or not
``eq_seg_sync_i`` is high. A field sync at any count but ``k = 0, s = 0``
takes the last row. The sync inputs are read only with
``eq_valid_i``.

When the decoder stops or starts again, output ends at once:
``rs_valid_o`` and ``rs_seg_start_o`` are low and ``rs_byte_o`` is 0 from
the second clock edge after the one that samples the symbol that caused
it, and from ``B + 1`` at a BIST entry sampled at ``B`` (interface
description, section BIST), until the new start has primed the
deinterleaver. A byte can still leave at the first clock edge after that
symbol. Bytes already delivered before that are correct. The symbol that
causes a stop is not decoded. The symbols sampled at the two clock edges
before it are lost in flight, and every earlier one completes its ACS step
and survivor write. This only shortens the epoch that ends. A stopped
decoder takes no symbols until a field sync.

The step counts, byte counts and stream positions that follow run on from
the start across field boundaries. Values relative to the field are taken
from the flywheel.

Field boundary
--------------

At every field boundary (the symbol at ``k = 0, s = 0``, with or without
its pulse) the decoder latches the comb mode and the decoder enable for the
coming field:

.. code-block:: text

   comb = eq_comb_i   (COMB policy 0 or 3, eq_comb_i sampled with that symbol)
          0           (COMB policy 1)
          1           (COMB policy 2)

If the enable is clear there, the decoder stops (as after an error, without
starting again). A stopped or idle decoder starts at the next field sync
pulse while the enable is set, whatever its segment count was.

Input and comb stage
--------------------

The soft symbol ``r`` is 10 bits, two's complement. The comb delay line
holds the last raw symbol of each phase since the start (0 before the first
one). The branch-metric input is

.. code-block:: text

   x = r                   (comb off, 10 bits)
   x = r - r_prev[p]       (comb on, 11 bits, no saturation)

and ``r_prev[p]`` is replaced by ``r`` in both modes.

Branch metrics
--------------

For a reference level ``v``, the branch metric is

.. code-block:: text

   d(v) = min(255, floor((x - v)^2 / 64))

Comb off, the levels are ``v = 64 L - 224`` for ``L = 0 .. 7``. Comb on,
they are ``v = 64 m`` for ``m = -7 .. 7``.

The trellis state has three bits, ``S1``, ``S2`` and the previous ``Z1`` of
the phase (``P``), numbered ``i = 4 S1 + 2 S2 + P``. An edge leaves state
``(S1, S2, P)`` with input ``Y = Z1`` and ends in ``(Y xor S2, S1, Y)``.
So state ``i = (a, b, y)`` has the two predecessors
``(b, a xor y, u)`` for ``u = 0, 1``, both with input ``y``.

Each edge carries a subset of levels, and its metric is the least ``d`` in
the subset. Ties go to the lower level. The parallel-branch bit ``z`` is
the upper bit of the chosen level:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Subset of the edge from ``(S1, S2, P)`` with input ``Y``
     - ``z``
   * - comb off
     - ``L = 2Y + S1`` and ``L = 4 + 2Y + S1``
     - 1 for the second (this is ``Z2``)
   * - comb on
     - with ``c = 2 (Y - P) + (S1 - S2)``: ``m = c - 4``, ``c``, ``c + 4``
     - 1 for ``c - 4`` or ``c + 4`` (this is ``X2``)

In comb mode ``Z0' = S2`` holds because ``next S2 = S1``, so the previous
level of the phase is known from the state. Comb off, the metric does not
depend on ``P``.

Add-compare-select
------------------

Each phase has eight 12-bit state metrics ``M[p][i]``, all 0 at the start.
One step of phase ``p`` computes, for every state ``i = (a, b, y)``:

.. code-block:: text

   for u = 0, 1:  C[u] = M[p][(b, a xor y, u)] + bm(edge u into i)   (mod 4096)
   choose u = 1 if ((C[0] - C[1]) mod 4096) is in 1 .. 2047, else u = 0
   M[p][i] = C[u]
   decision bit D[i] = u, parallel bit Z[i] = z of the chosen edge

Ties go to ``u = 0``, the lower predecessor index. The 16-bit decision word
of the step is ``{Z[7:0], D[7:0]}`` (``D`` in bits 7 to 0).

Metric bound. Every state can be reached from every other in three steps,
and an edge metric is at most 255. After three steps the metric of any
state is therefore at most the least metric three steps before plus
3 x 255, while no state's metric falls below that least metric. So the
spread of the metrics of a phase never exceeds 765, and the candidates of
one compare differ by at most 765 + 255 = 1,020. A 12-bit modulo
difference is exact for spreads below 2,048, so the modulo compare equals
the true compare.

4-state code on the 8-state array. Comb off, the edge metric into
``(a, b, y)`` does not depend on ``u``, so both candidates carry the same
branch metric and the compare picks the smaller predecessor metric. Let
``m4(S1, S2)`` be the metric of the 4-state decoder. By induction,
``M[(a, b, y)] = m4(b, a xor y) + bm(y, b)`` is the metric of the best
path into 4-state ``(a, b)`` whose last input is ``y``, since the
predecessor pair ``(b, a xor y, 0)`` and ``(b, a xor y, 1)`` holds the two
paths into 4-state ``(b, a xor y)`` and their minimum is ``m4`` of that
state. The minimum over ``y`` of the pair ``(a, b, 0)``, ``(a, b, 1)`` is
then ``m4(a, b)`` one step later. So the array keeps, in each pair, the two
candidate paths into one 4-state state, and the 4-state compare happens one
step later, with ties going to the path with ``y = 0``. Both entries of a
pair are not copies: from equal metrics and ``x = +64``, the two entries of
state ``(0, 0)`` are 16 and 144.

Survivor store and traceback
----------------------------

Each step writes its decision word into the survivor store. Even phases
use macro ``surv0``, odd phases ``surv1``. Phase ``p`` owns slot
``p div 2`` (0 to 5), a ring of 64 words of two steps each:

.. code-block:: text

   address = 64 (p div 2) + (t mod 128) div 2
   half    = t mod 2   (0: bits 15 to 0, 1: bits 31 to 16)

Here ``t`` is the step count of the phase since the start. The write of
step ``c`` requests a traceback when ``c mod 4 = 3`` and ``c >= 67``. The
traceback starts in state 0 after step ``c`` and goes back through steps
``c`` to ``c - 67``. At each step ``t`` in state ``i = (a, b, y)`` it
records ``y`` and ``Z[i]`` of step ``t``, and moves to state
``(b, a xor y, D[i])``. The pairs recorded at steps ``c - 67`` to
``c - 64`` make one byte, byte ``(c - 67) / 4`` of the phase. So the merge
depth is 64 steps, and every byte of every field is decoded.

The ring holds 128 steps. A traceback must have read step ``c - 67`` before
the phase writes step ``c + 61``. The input rate limit (section Rates)
keeps that true with a wide margin.

Byte assembly
-------------

The traceback of a byte gives four pairs ``(y, z)`` in step order. Each
phase keeps a Z2 register, 0 at the start. For each pair:

.. code-block:: text

   comb off:  X2 = z xor Z2[p],  Z2[p] = z
   comb on:   X2 = z,            Z2[p] = Z2[p] xor z
   X1 = y

and the byte is ``{X2, X1}`` of its four steps, first step in bits 7 and 6.
The mode is the one in which the byte's steps were taken. A field has
21,528 steps per phase, a multiple of 4, so the four steps of a byte are
always in one field and one mode.

The byte's stream position ``n`` is computed as in section Trellis
interleaving, with ``j`` taken within the field, and the running position
from the start is ``64,584 F + n`` for the ``F``-th field since the start.
Bytes are passed to the deinterleaver in running stream order through a
32-entry reorder buffer.

Deinterleaver
-------------

Stream byte ``n`` (running from the start) goes to branch
``b = n mod 52``. Its visit count is ``v = n div 52``. Branch 51 passes the
byte straight on. Branch ``b < 51`` is a FIFO of ``4 (51 - b)`` bytes, kept
as ``51 - b`` words of four bytes, so the byte leaving is the one that
entered ``4 (51 - b)`` visits before. The byte lane is ``v mod 4``. Each
branch keeps a word pointer ``p(b)`` within its ``51 - b`` words, which
steps to the next word after lane 3 is written. Reset clears the
pointers, and a start does not, because any pointer value gives the same
delay and no byte is valid before its word is written again. From reset
to the first stop, ``p(b) = (v div 4) mod (51 - b)``. The 51 branches take
1,326 words in ``deint0`` to ``deint2``, branch by branch from address 0 of
``deint0``:

.. code-block:: text

   base(b) = sum over b' < b of (51 - b')
   global word = base(b) + p(b)
   macro = global word div 512, address = global word mod 512

The byte that leaves when stream byte ``n`` enters is output byte ``n``.
It is valid when ``n >= 10,608``, and it starts an RS block when
``(n - 10,608) mod 207 = 0`` (that is, ``n mod 207 = 51``). Output byte
``n`` is the transmitter's data byte ``n - 10,608`` of the running stream,
decoding errors aside.

Bit 7 of the first byte of each phase after a start can differ from the
transmitted one even without noise. The decoder's Z2 registers and comb
delay line start at 0, while the transmitter's precoder and last level are
unknown. Of these bytes only stream byte 0 reaches a valid output (``n`` =
10,608). If the start is in comb mode, the Z2 registers carry the error
until the comb turns off, and the first comb-off byte of each phase shows
it again.

Rates
-----

The decoder takes at most one symbol per clock and at most 12 symbols in
any 72 consecutive clocks. The customer's rate is one symbol per 10.9
clocks on average (10.762 Msymbol/s at 117.5 MHz). The margin above it lets
the decoder absorb equalizer bursts, and lets the testbench run fields
quickly. Beyond the limit the decoded bytes are not defined, but framing
and the ports' protocol hold.

A soft symbol sampled at the west pins completes its ACS update at the
fourth clock edge after the one that samples it.

Microarchitecture
=================

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Edge
     - Unit
     - Work
   * - 1
     - ``tdi_input``
     - west registers
   * - 2
     - ``tdi_input``
     - flywheel, phase, step and byte tags, framing checks, comb
       subtraction
   * - 3
     - ``tdi_bmu``, ``tdi_sdu``
     - ``NUM_SDU`` squared-distance units, one per level
   * - 4
     - ``tdi_bmu``
     - subset minima and the 16 edge metrics of the current mode
   * - 5
     - ``tdi_acs``
     - read the phase's 8 metrics, add, compare, select, write back

``NUM_SDU`` is 15: one unit for each comb level, of which the first eight
serve comb-off levels. The array takes one symbol per clock.

The phase select of the ACS is registered a cycle early, one-hot, in
eight copies, one for each state's 12 bits of the metric store, so the loop
holds only the store read, the add, the compare and the select. The symbol
register of ``tdi_input`` feeds the 15 distance units in three copies of
five. Each copy is an instance of ``tdi_replica``, because synthesis keeps
the module hierarchy and would otherwise merge equal registers. The copies
were added after RTL freeze, because run 06's worst setup path at the slow
corner spent 2.6 ns of its 7.6 ns on the single phase-select register's
fan-out.

Tags
----

Each symbol carries tags from edge 2 down the pipeline:

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Tag
     - Bits
     - Value
   * - ``phase``
     - 4
     - ``p``
   * - ``step``
     - 7
     - ``t mod 128`` of the running step count
   * - ``request``
     - 1
     - ``t mod 4 = 3`` and ``t >= 67``
   * - ``byte_index``
     - 13
     - field-relative index of byte ``(t - 67) / 4``
   * - ``byte_round``
     - 3
     - running byte index ``(t - 67) / 4`` mod 8
   * - ``byte_comb``
     - 1
     - comb mode of the byte's steps

The reorder slot of a byte is ``(12 byte_round + q) mod 32`` with
``q = (p - 4 s_j) mod 12``, which equals its running stream position
modulo 32 because 12 x 8 = 96 is a multiple of 32.

Survivor control
----------------

``tdi_survivor`` owns the write path of ``surv0`` and ``surv1`` and one
``tdi_traceback`` engine per macro. Writes take priority over reads. Each
engine keeps a queue of six requests (one per phase of its macro) and
serves them in order. A request holds phase, ``c mod 128``, byte index,
byte round and comb. The engine reads one word per clock from ``c`` down
and advances two steps per word read. A request cannot be raised before
its step is written, because the write raises it. The read data of every
macro is registered next to the macro before any logic.

Engines deliver bytes in order per phase, so the Z2 registers of
``tdi_bytes`` see every phase's bytes in step order.

Byte latency. The 12 bytes of a round, stream bytes ``12j`` to
``12j + 11``, are requested by the 12 symbols of one group, ``k = 12m`` to
``12m + 11`` of one segment, at step ``c = 4j + 67`` of every phase. Their
order in the group is the order of ``(p - 4 s_c) mod 12`` for the segment
``s_c`` of step ``c``, and their stream order is that of
``(p - 4 s_j) mod 12``. Where ``s_c = s_j + 1``, a stream byte can
therefore be requested after a later one. Bytes leave in stream order, so
output byte ``n`` waits for the symbols that request stream bytes up to
``n``. Let ``Q`` be the edge that samples the last of them: ``n``'s own
symbol or a later one of its group. Counted from ``Q``, within the rate
limit, with MUTE clear and with no stop in between:

* each of those requests is pushed into its engine's queue at ``Q + 5`` at
  the latest (the write follows the ACS update at the fourth edge);
* a request waits behind at most five others in the queue of six. A
  traceback takes 36 clocks, 34 reads and two to drain the capture
  register, plus one clock for each write to its macro that meets a read.
  At most 6 writes reach one macro in any 72 clocks, so six tracebacks
  take at most 216 + 24 = 240 clocks, and every byte up to ``n`` has left
  its engine by ``Q + 245``;
* a byte enters the reorder buffer one clock after its engine delivers it,
  or two when both engines deliver together, so by ``Q + 247``;
* at most 24 stream positions are in flight (interface description,
  section Shared resources), so at most 23 bytes are ahead of ``n``. The
  deinterleaver takes a byte every two clocks, and takes ``n`` by
  ``Q + 247 + 2 + 2 x 23 = Q + 295``;
* the byte leaves the east pins three edges after the deinterleaver takes
  it.

Output byte ``n`` therefore leaves, with ``rs_valid_o`` high, at most 298
clocks after ``Q``. The bound is derived from the RTL and is not tight. A
byte whose engine is idle at its push, whose traceback meets no write and
whose earlier bytes have all left leaves 46 clocks after its symbol: push
at 5, 36 clocks of traceback, and 5 more through the reorder buffer and
the deinterleaver.

Clock gates
-----------

Clock gates are ``sg13g2_slgcp_1`` behind ``tdi_clock_gate``, with
``scan_en_i`` as test enable. They gate the phase-store rows, the comb
delay rows, the pipeline stages on valid, the traceback engines, the
reorder buffer, the deinterleaver pointers, the configuration registers and
the BIST registers.

Memories
--------

Every macro is ``RM_IHPSG13_1P_512x32_c2_bm_bist`` behind ``tdi_sram``.
``A_CLK`` and ``A_BIST_CLK`` take ``clk``, and ``A_DLY`` is tied high.

Size
----

The first synthesis of the full RTL gave 17,557 cells (289,700 um2 of
standard cells) with ``NUM_SDU`` = 15, the most the parameter allows. The
design is planned at 36,000 cells, twice that figure, with nothing added
to reach it. Scan
replaces every flop with a scan flop of 64 um2, which brings the cells to
325,700 um2 before placement. The five macros add 398,600 um2 (416.64 x
191.34 um each).

RTL freeze
----------

The RTL is frozen at commit 128ce51, with ``NUM_SDU`` = 15 and the outline
below (971.04 x 1456.56 um). A later RTL change needs a reason from a
report or a failing test. The replicated registers under Pipeline are the
one such change so far.

Floorplan
=========

Outline
-------

Utilization counts standard cells and macros over the core. At 53% the
core holds (325,700 + 398,600) / 0.53 = 1.367 mm2. The die is a rectangle
exactly 1.5 times as tall as wide, and the core lies 10 um inside it, so
``(W - 20) (1.5 W - 20) = 1.367 mm2`` gives ``W`` = 971.04 um and a die of
971.04 x 1456.56 um. The outline is frozen at these figures, and the flow
takes them as given. The core edges snap to the site and row grid, which
adds up to one row (2.5 um) at the north and south.

Macros
------

The five macros form one column on the east side of the core, flush with
its east and north edges. Their pins lie on one long edge, so pairs face
each other across a 70 um channel:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Macro
     - Orientation
     - Below it
   * - ``surv0``
     - R0, pins down
     - channel A (70 um), capture flops and hold cells of both
   * - ``surv1``
     - MX, pins up
     - 20 um gap without pins, blocked
   * - ``deint0``
     - R0, pins down
     - channel B (70 um)
   * - ``deint1``
     - MX, pins up
     - 20 um gap, blocked
   * - ``deint2``
     - R0, pins down
     - the south-east corner, with the output and BIST registers

The column is 1,137 um tall. A channel holds only the capture flops and
the hold cells of its two macros. The traceback engines sit at channel
A's mouth and the deinterleaver control at channel B's, in the west region,
and a soft blockage 20 um wide keeps each mouth clear for the nets that
enter it. Halos are 10 um or less.

Pins
----

West and east pins are on Metal3, north and south pins on Metal2. Every
south output sits at exactly the x offset of its north input, and the
pass-through flops and the scan chain ends lie below them in the west
region. ``clk`` is at mid height on the west edge.

Every output port is driven by a ``sg13g2_buf_4`` beside its pin, kept
from resizing, so that each output, the south pass-through outputs among
them, has the same drive in the Liberty views and across an abutment. The
Liberty models count an output's delay at the whole capacitance of its
net, which reads later than the routed block the weaker the driver is, and
the models must match the block within 50 ps.

An SRAM input allows 0.5952 ns of slew at the slow corner, and the
placement estimate reads the nets into the macros a quarter lighter than
extraction on the median, and up to half on some (run 06). Every SRAM input whose driver lies more than
100 um away at global placement therefore gets a ``sg13g2_buf_2`` in the
channel row behind the capture flops, beside its pin, kept from resizing.

Spare cells
-----------

The block carries spare gates for logic changes in metal after tape-out.
They are created after global placement (``flow/spare_cells.tcl``), in
clusters on a 140 um grid over the core. A grid point that falls on a
macro, its halo or a blocked gap is dropped. Where a logic cell is then
more than 100 um from every cluster, a cluster is added at that cell,
which gives the channels between the macros their own. A cell is at most
99 um from a point of a 140 um grid, so the added clusters fill only the
edges of the macro column. The configuration handler in the west region
and the output registers in the south-east corner each lie within reach
of a cluster. Distances are taken between cell centres and a cluster's
centre, in a straight line.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Cell
     - Each cluster
     - Use
   * - ``sg13g2_inv_1``
     - 1
     - inversion
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - two-input logic
   * - ``sg13g2_a21oi_1`` or ``sg13g2_o21ai_1``
     - 1
     - AND-OR or OR-AND with inversion, alternating between clusters
   * - ``sg13g2_xor2_1``
     - 1
     - comparison and parity
   * - ``sg13g2_mux2_1``
     - 1
     - selection
   * - ``sg13g2_buf_2``
     - 1
     - a buffer to splice into a net for slew or delay
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register with reset
   * - ``sg13g2_antennanp``
     - 1
     - a diode for an antenna repair
   * - ``sg13g2_tielo``
     - 2
     - the tie for the inputs

Every input goes to one of the cluster's two ties, at most eight to a tie,
which is the kit's fanout limit. Outputs are left open. The gates, the
ties and the tie nets are do-not-touch, so no repair removes or resizes
them. A metal-only change cannot add a diode, so each cluster holds one,
tied low like the inputs. A change that needs it takes it off the tie and
joins it to the net.

The spare flop is clocked by the clock tree, reset by the reset tree and
stitched into the scan chain behind its nearest flop when the block is
built. A flop that a change takes is therefore timed, reset and tested
with no new tree branch, reset branch or chain link, and only its ``D``
and ``Q`` loads change. Its ``D`` is tied low, so it shifts like any other
flop and captures 0. The spare flops cannot be do-not-touch, because the
clock tree builder stops on a flop that it may not change.

Names start with ``spare_`` and the cluster's number: cells
``spare_N_CELL`` (``spare_12_nand2_1``), ties ``spare_N_tie_K``, tie nets
``spare_N_low_K`` and the chain link ``spare_N_scan``.

The spares serve only changes after tape-out, so they count toward no
size figure. Cell counts and areas in this document exclude them unless
they are named.

In release 1.3 (run 20) the grid gives 49 clusters, and 8 more are added
in the channels and along the macro column, so the block holds 57
clusters with 456 gates, 2.1% of its 21,741 other cells: 57 each of
``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2`` and
``sg13g2_sdfrbpq_1``, 29 ``sg13g2_a21oi_1`` and 28 ``sg13g2_o21ai_1``,
with 57 diodes and 114 ties. On the final layout the farthest logic cell
lies 99.6 um from a cluster centre, the configuration handler within
86.6 um and the output registers within 69.7 um (own check
``spare-cells``).

The spare flops cost power, because each is a sink of the free clock
tree, and most lie apart from other flops. With them the free tree has
155 buffers against 117 in release 1.2 and draws 2.13 mW against
1.69 mW on the workload (run 20). The registers draw 3.13 mW against
2.84 mW, of which the 57 spare flops account for about 0.05 mW at the
mean register's power. The rest of that rise was not traced. Parking the
spare flops behind a clock gate with its enable tied off would save most
of the tree's share, at the cost of one more metal change when a flop is
taken into use. This release keeps them on the free tree.

Power grid
----------

Metal1 rails feed the rows, and full-height TopMetal1 straps are the
block's VDD and VSS pins. The block draws nothing on TopMetal2. A macro's
``VDD!`` pins run on Metal4 only in a 38.8 um band at its pin edge, with
``VDDARRAY!`` above it and ``VSS!`` over the whole height. Because the
orientation alternates, the bands lie at five heights, so each macro gets
its own grid of Metal5 VDD and VSS pairs 30 um apart, which puts at least
one pair inside every band, with global connects for ``VDD!``,
``VDDARRAY!`` and ``VSS!``.

The free sites hold decoupling cells. After global routing and ahead of
detailed routing, ``flow/decap.tcl`` places ``sg13g2_decap_8`` and
``sg13g2_decap_4`` in every gap of four sites or more, and the router
routes round their Metal1. Fill cells take the narrower gaps after the
route. The capacitance of a cell between ``VDD`` and ``VSS`` comes from an
AC analysis at 1 MHz of the kit's cell netlist with its device models
(``scripts/decap_capacitance.py``), and its leakage from the Liberty
files:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell
     - Typical
     - Slow
     - Fast
     - Leakage, typical
   * - ``sg13g2_decap_8``
     - 35.5 fF
     - 33.8 fF
     - 36.9 fF
     - 791 pW
   * - ``sg13g2_decap_4``
     - 17.9 fF
     - 17.1 fF
     - 18.6 fF
     - 396 pW

The netlist leaves out the n-well junction and the rails, so a drawn cell
has somewhat more.

In release 1.3 (run 20) the pass placed 36,338 ``sg13g2_decap_8`` and
3,776 ``sg13g2_decap_4``. The antenna repair after the route takes out
the cells beside the gates of a net that breaks the rule, to give its
diodes room (628 cells, fill cells among them, for 11 nets), and the ECO
stage those around the two cells it upsizes (84 cells), so the final
layout holds 35,941 and 3,699. The block has one supply, and the
macros' ``VDDARRAY!`` joins ``VDD``, so all of it lies between ``VDD`` and
``VSS``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Typical
     - Slow
     - Fast
   * - capacitance between ``VDD`` and ``VSS``
     - 1.34 nF
     - 1.28 nF
     - 1.39 nF
   * - leakage of the decoupling cells
     - 29.9 uW
     -
     -

The figures are the counts times the per-cell values above.

Clocking
========

``clk`` is the only clock, 8.510 ns in function and 20.0 ns in scan shift.
The slow corner is 1.08 V and 125 C. Setup uncertainty is 0.25 ns and hold
uncertainty 0.05 ns, with 5% on-chip variation on cells and nets.

The clock tree reaches every flop, latch and macro clock pin. Its insertion
is at most 2.7 ns at the slow corner and the skew among flops and latches
at most 0.6 ns, so the chip can balance the four copies. The IHP cells
allow a fanout of 8, clock nets included. The macros are clocked about
0.3 ns ahead of the flops. This gives the read path (6.4 to 6.7 ns clock
to output at slow, then the capture flop's setup) the margin it needs, and
takes part of the macros' input hold (0.92 to 1.16 ns on address, data and
mask at slow). Delay cells beside the macro pins take the rest.

Port budgets count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Outside
     - Inside
     - Registers
   * - west inputs
     - 3.8 ns
     - 4.46 ns
     - first flops at the west edge
   * - east outputs (``rs_*``)
     - 3.4 ns
     - 4.86 ns
     - last flops at the east edge
   * - BIST inputs and output
     - 4.3 ns
     - 3.96 ns
     - registered at the east edge
   * - north inputs, south outputs
     - 5.26 ns in the SDC
     - 3.0 ns
     - pass-through flops below the pins

Inside figures are the period less uncertainty and the outside delay. The
north and south budget of the customer's requirements is 3.0 ns outside,
but the outside of one copy is the inside of the next, so two abutted
copies at 3.0 ns inside each spend at most 6.0 ns on 8.26 ns. The SDC
therefore sets 5.26 ns outside, which holds each side to 3.0 ns. Every
port has a minimum delay of 0.

Clock tree
----------

The tree is planned for power. Every clock net ahead of the clock gates
toggles twice a cycle, so that part of the tree has few stages, small
buffers and no dummy loads. Behind a gate the nets toggle only while the
gate is open.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Cell
     - Rule
   * - root, trunk and branch points
     - ``sg13g2_buf_8``
     - a repeater every 500 um of trunk
   * - clock gates
     - ``sg13g2_slgcp_1``
     - sinks of the top tree, in clusters of up to 8 within 150 um
   * - leaves
     - ``sg13g2_buf_4``
     - up to 8 flops or latches within 100 um, ahead of a gate or behind it
   * - macro clock pins
     - ``sg13g2_buf_4``
     - one per macro below its pins, on a free tree net about 0.3 ns ahead
       of the mean register arrival

The repeater distance follows from the wire's delay. With the clock wire's
2.49 ohm and 0.145 fF per um, 500 um adds about 56 ps at slow, a third of
a buffer stage, and a 237 um segment of the built trunk, timed with the
placement estimate of its wire, added 15 ps. The stock distance of 100 um would add a stage for every 5 ps of
wire. The leaf size follows from the slew limit: 8 flops (23.5 fF) and
the wire of a 100 um cluster keep an ``sg13g2_buf_4`` near 90 ps at
typical, where an ``sg13g2_buf_2`` reached 160 ps. The fanout of 8 is the
kit's limit.

The placer puts each clock gate beside the flops it clocks (18 um from
their centre in the median, 142 um at most), and the gate's own tree is
built below it. The gates of the top tree are clustered by 8 within
150 um, since the builder's default for such sinks (4 within 833 um)
spread their arrivals over 1 ns.

The flops ahead of any gate are one to three stages shallower than those
behind one, so the root keeps about 17 delay buffers that balance the two.
Without them the free flops arrive about 1 ns early. The macro clock pins
are off the tree while it is built and are hung back on afterwards, so
they add no delay buffers. Each takes a tree net that arrives about 0.3 ns
ahead of the flops, often one of the delay buffers' nets.

``make cts`` reports the tree in ``4_cts_tree.txt``: buffers by branch,
stage and cell, buffer fanout, arrival, skew and slew at the flops, the
gates' distance to their flops, and power at typical by class. Power is
estimated with the workload's activity where a sign-off run has left one
in the build. Otherwise every clock net runs at the full clock rate and
other nets at the tool's default activity, which gives the free tree's
power exactly and bounds the rest.

In release 1.3 (run 20) the tree holds these buffers, and the sign-off
command's power report gives them 2.48 mW of the block's 11.23 mW on the
workload at typical (2.04 mW of 10.46 mW in release 1.2, 6.74 mW of
15.18 mW in release 1.1). The 57 spare flops are sinks of the free tree
(section Spare cells):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_4``
     - Power
   * - ahead of every gate (stages 1 to 10 from the pin)
     - 56
     - 99
     - 2.13 mW
   * - behind a gate (stages 5 to 11)
     - 731
     - 35
     - 0.35 mW

The flops' clock arrives 1.323 to 1.860 ns after the pin at slow (own
check ``clock-tree``), with 0.537 ns of skew, and its slew at the flops
is at most 85 ps at typical (sign-off).

Reset tree
----------

The reset synchroniser (``tdi_reset_sync``) drives the asynchronous reset
pin of every register with a reset, 3,280 of them, and the 57 spare flops.
The tree's slew at each register pin must stay at or below 0.3 ns at slow.
What the timing checks depends on the mode:

* Function mode. The synchroniser takes the release of ``rst_ni``, so the
  tree is timed from its second stage by recovery and removal checks
  against ``clk`` at every corner. ``rst_ni`` itself reaches only the two
  stages, whose release it need not meet: it is bounded by one function
  period (``set_max_delay 8.51`` with the clock latency ignored) and has
  no hold check.
* Test mode. The synchroniser passes ``rst_ni`` straight to the tree, so
  ``rst_ni`` is the reset of every register. Shift mode times it against
  ``clk``: the tester changes it from 0.0 to 3.8 ns after the mean clock
  arrival at the registers, the window of the west inputs beside it
  (integration notes, section Reset and test mode), and recovery and
  removal are checked from ``rst_ni`` at every register at every corner,
  the synchroniser's two stages included. Scan capture is not a sign-off
  mode. Its reset reaches the registers through the same cells, and no
  check times it there.

The tree is built after global placement (``flow/reset_tree.tcl``). The
buffers that timing-driven placement had put on the net are taken out
first. The sinks are split into groups of at most 8, the kit's fanout
limit, by halving the longer side of their bounding box at the share that
gives each half whole groups. Each group gets a buffer at its centre, and
the buffers are grouped the same way, level by level, until one group is
left, which a ``sg13g2_buf_16`` root at its centre drives. A buffer that
would land on a macro is moved to the macro's nearest edge.

Each buffer is the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and
``_16`` whose load stays within 0.03 pF for each unit of drive strength.
At that load the slow Liberty gives each of them about 0.22 ns of output
slew (``sg13g2_buf_2``: 0.16 ns at 47 fF and 0.26 ns at 78 fF, for 0.1 ns
at the input). The load is the pin capacitance of the group (4.8 fF for
each ``RESET_B``) and its wire, estimated as 0.6 of the star length from
the centre at 0.17 fF per um, which is the Metal2 figure of the flow's
RC.

The reset is static on the workload, so the tree costs leakage and area
only. Own check ``reset-tree`` reads the slew at every sink on the
extracted layout at slow in both modes, fails above 0.3 ns or above a
fanout of 8, and counts the tree's cells and power.

In release 1.3 (run 20) the tree has 479 buffers in four levels below
the root: 388 ``sg13g2_buf_2`` leaves, 82 ``sg13g2_buf_4``, 8
``sg13g2_buf_8`` and the ``sg13g2_buf_16`` root. They replace 539
buffers, 532 of them ``sg13g2_buf_1``, that placement's repair had built
in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2 (run 18)
     - Release 1.3 (run 20)
   * - worst slew at a register, slow, extracted (own check)
     - 0.916 ns
     - 0.206 ns
   * - recovery slack, slow, func
     - 2.65 ns
     - 5.17 ns
   * - removal slack, fast, func
     - 0.43 ns
     - 0.65 ns
   * - leakage of the tree, typical
     -
     - 0.09 uW

Recovery and removal are met in both modes at every corner (sign-off,
run 23, on release 1.3's layout):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - Worst recovery slack, slow
     - Worst removal slack, fast
   * - func
     - 5.17 ns, from the synchroniser to ``u_survivor/u_engine0``
     - 0.65 ns, from the synchroniser to ``u_bytes``
   * - shift
     - 12.59 ns, from ``rst_ni`` to ``u_survivor/u_engine0``
     - 0.195 ns, from ``rst_ni`` to the synchroniser's first stage,
       which ``rst_ni`` reaches through its input buffer alone

The tree draws 0.13 uW on the workload at typical, most of it leakage.
