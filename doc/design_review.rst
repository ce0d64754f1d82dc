=============
Design review
=============

The plan was reviewed before design work, with only the customer's
requirements and the plan as input. Concrete cases were worked through it,
and only faults that a case could show were kept. A second reading of the
plan added three cases (rows 11 to 13), and a review of run 06, the first
layout signed off as a whole, added six (rows 14 to 19). Rows 20 to 26
are the hazards of the MUTE field and apply to release 1.3.1 alone. The
table gives each failing case, its severity, the fix that the
specification now carries (the interface document for rows 20 to 26), and
the test or run that covers it. The runs are the testbench runs of the
verification document, the model's self-checks (``model/test_model.py``)
and the flow checks. Release 1.3.1's runs are those of its own bench,
built from ``eco/mute.patch`` by ``make mute-tree``.

The review also replayed the phase and stream mapping over a whole field,
the reorder window, the deinterleaver delay (10,608 bytes, RS block start
at ``n mod 207 = 51``), the ACS loop (about 6.5 ns at slow gate delays),
the SRAM read path, the 8-clock latency and the survivor port load, and
found them sound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Tracebacks gated on "67 steps since the field start" never decode
       the last 16 bytes of each phase in a field, so 64,392 bytes a field
       enter the deinterleaver and every later branch and RS mark is wrong.
       21,528 mod 128 moves the survivor ring and 64,584 mod 32 the reorder
       slot at every field boundary.
     - high
     - Step, byte and stream counts run on from the decoder's start across
       fields. The ring address and the reorder slot come from the running
       counts, field-relative values from the flywheel. The 67-step gate
       applies only after a start.
     - bench run ``field`` (a whole field and 56 segments, RS alignment in
       the second field); model self-check across a field and a half
   * - 2
     - A segment of 829 symbols leaves phase 8 one step ahead for good. A
       field sync after 311 segments leaves every byte one step off with no
       recovery.
     - high
     - A flywheel on position and segment. A segment sync at a position
       other than 0 or a field sync at other than the flywheel's field
       start is loss of framing: the decoder stops at once and starts again
       at the next field sync, or at this one if it is a field sync. A
       missing pulse on a correct count is no error.
     - bench run ``framing`` (829 and 827 symbol segments, missing segment
       sync pulses, an early field sync)
   * - 3
     - A copy reset just after a header has passed it leaves the copies
       below without the last word, and a later copy takes the next
       packet's header as data.
     - high
     - Self-synchronizing packets (bit 15 marks a header). The pass-through
       flops ignore the copy's reset. Register writes are blocked in reset,
       and a packet that overlaps the reset is dropped whole.
     - bench run ``reset`` (packet across the reset, words forwarded in
       reset, a start in the first accepted cycle); every run checks the
       pass-through and sends decoy packets
   * - 4
     - ``A_BIST_EN`` switches while a traceback read is sampled, and a
       tester's first access can follow in the next cycle, against the
       macro's datasheet.
     - medium
     - The BIST sequencer stops the decoder and forces ``A_MEN`` low first,
       switches ``A_BIST_EN`` two clocks later, keeps both enables low
       around each change and mirrors this on exit. ``tdi_sram`` asserts
       the rule in every simulation.
     - bench run ``bist`` (entry during tracebacks, first access in the
       first allowed cycle, exit and a clean restart)
   * - 5
     - A north-south budget of 3.0 ns outside and 4.85 ns inside lets two
       abutted copies spend 9.7 ns on one path. Hold across the abutment
       was not budgeted.
     - medium
     - The SDC sets the north and south outside delays to 5.26 ns, so each
       side keeps 3.0 ns inside. Every port has a ``-min`` of 0. Each scan
       chain ends in a lockup latch beside its south pin.
     - sign-off timing in both modes; the abutment check on the Liberty
       views
   * - 6
     - A 70 um channel cannot hold the deinterleaver control with its
       capture and hold cells, and the platform's 40 um halo leaves no
       rows at all.
     - medium
     - Channels hold only capture flops and hold cells. Traceback engines
       and deinterleaver control sit at the channel mouths in the west
       region. Halos of 10 um or less are set in the floorplan script.
     - floorplan check in CI; congestion map of the first placed run
   * - 7
     - The macros' ``VDD!`` pins lie in a 38.8 um band at five heights, so
       a coarse Metal5 pitch misses a band and leaves it floating.
     - medium
     - One macro grid per instance, with a Metal5 pair inside the ``VDD!``
       band, and global connects for every macro supply.
     - sign-off macros, grid and ir checks on the first full layout
   * - 8
     - SRAM input hold at slow is 0.92 to 1.16 ns on address, data and mask,
       more than a flop's clock-to-output.
     - medium
     - The macros are clocked about 0.3 ns ahead of the flops, and delay
       cells beside the pins take the rest. Skew is reported over flops and
       latches with the macros' lead beside it.
     - hold at slow and fast in sign-off; the insertion and skew script
   * - 9
     - The plan held each 4-state metric as two equal 8-state copies. From
       equal metrics and ``x = +64`` the two entries are 16 and 144.
     - medium
     - The specification proves that each pair holds the two candidate
       paths into one 4-state state, compared one step later.
     - model self-check of the 8-state array in 4-state mode against a
       plain 4-state decoder on random and noisy sequences
   * - 10
     - A traceback raised from the input stage's step count can read the
       ring before the survivor write of its step has reached the macro.
     - medium
     - The survivor write of step ``c`` raises the request.
     - bench runs ``peak`` and ``comb`` (one symbol a clock in bursts)
   * - 11
     - Re-enabling the decoder was not a start, so stale bytes could be
       marked valid, and an enable that waits for a field after 312
       segments never takes effect once the flywheel stops.
     - medium
     - A cleared enable stops the decoder at a field boundary. While
       stopped, a field sync with the enable set starts the decoder as
       after reset, whatever the segment count.
     - bench runs ``enable`` and ``cfg``
   * - 12
     - Scan shift and capture toggle ``A_BIST_EN`` with the enables high on
       all five macros, against the datasheet.
     - medium
     - ``tdi_sram`` holds ``A_BIST_EN``, ``A_MEN`` and ``A_BIST_MEN`` low
       while ``test_mode_i`` is high.
     - the scan shift simulation on the final netlist, which asserts on
       every macro that its enables and ``A_BIST_EN`` stay low
   * - 13
     - "A missing sync pulse is not an error" and "symbols past 827 are
       dropped" conflict, and it was open which field sync restarts the
       decoder and whether bytes stay valid after an error.
     - medium
     - The flywheel always wraps from 827 to 0 and nothing is dropped. On
       an error the output stops at once, and the decoder starts at the
       next field sync. A field sync at the wrong count starts it at once.
     - bench run ``framing``
   * - 14
     - The worst setup path at slow in run 06 spent 2.6 ns of its 7.6 ns on
       the phase select's fan-out: one ``sg13g2_sdfrbpq_1`` and a
       ``sg13g2_buf_1`` drove 96 bits of the metric store at 0.57 and
       0.94 ns of slew. The ECO trials moved setup by 0.4 to 0.5 ns with
       any reroute near these nets, so +0.121 ns was no margin.
     - high
     - The phase select is eight copies, one per state's slice of the
       store, and the symbol register three copies of five distance
       units, each a ``tdi_replica`` instance that synthesis keeps apart.
     - run 12: setup +0.582 ns at slow in sign-off; equivalence, bench,
       coverage and mutants pass again
   * - 15
     - Three SRAM inputs of run 06 read up to 0.752 ns of slew at slow
       against 0.5952 ns. Their nets ran from the south-east corner over
       deint2 into channel B, and the placement estimate read such nets a
       quarter lighter than extraction on the median. In run 12, with
       buffers on far-driven pins only, repair hung three near pins of
       deint2 on the same long wires (0.649 ns).
     - high
     - Every SRAM input whose net reaches more than 100 um from the pin at
       global placement gets a ``sg13g2_buf_2`` in the channel row behind
       the capture flops, beside its pin.
     - run 14: the sign-off electrical check
   * - 16
     - The output drivers were whatever repair left, ``sg13g2_buf_1`` on 38
       outputs, and the slow Liberty view read them up to 68 ps later than
       the routed block.
     - high
     - Every output port is driven by a ``sg13g2_buf_4`` beside its pin,
       the south pass-through outputs included.
     - run 14: the Liberty-match script at slow, typical and fast
   * - 17
     - The ECO's second detailed route in the route's own session lost the
       router's minimum-area patches: 22,637 violations in run 11.
     - medium
     - The ECO is a stage of its own, in a new session from the final
       database, by the kit's metal-only method, written as a flow variant.
     - run 13: run 11's buffers on run 06's layout, routing and DRC in
       sign-off
   * - 18
     - The bench's runs took 44 to 49 s together in a loaded sign-off run,
       against the 40 s that keeps gate-level runs and mutants short.
     - low
     - Each run that stops or restarts the decoder does so before any byte
       is valid and last while bytes flow, so it waits for the
       deinterleaver once.
     - the bench of run 14's tree: 3,367,593 clocks, 33.8 s loaded, same
       coverage and mutant verdicts
   * - 19
     - A register that the clock tree builder hung on an upper tree net
       490 um from its driver read 198 ps of clock slew at typical in run
       12, against 150 ps.
     - medium
     - After the tree is built, such a register gets a leaf buffer of its
       own beside it, a copy of the net's leaf buffers.
     - run 14: the sign-off clocks check
   * - 20
     - Release 1.3.1. A MUTE write in mid-block that took effect at once
       would hand the RS decoder the head or the tail of a block, which it
       can neither correct nor frame.
     - high
     - MUTE is taken at block starts only. The deinterleaver's output stage
       keeps the muted state and loads it from the register at each byte
       that it delivers with a block mark.
     - 1.3.1 bench runs ``noise`` (set and cleared in mid-block, two whole
       blocks muted) and ``peak``
   * - 21
     - Release 1.3.1. MUTE set and cleared again within one block could
       lose the rest of that block, or the next block start.
     - medium
     - Only the value at a block start counts, so a mute that ends before
       the next block start changes no byte.
     - 1.3.1 bench run ``drift`` (set and cleared within one block, every
       byte delivered)
   * - 22
     - Release 1.3.1. A field sync while MUTE is set restarts or carries on
       the decoder, and a muted state cleared or kept by mistake there
       would deliver part of a block or mute the wrong epoch.
     - medium
     - A stop or start leaves MUTE and the muted state alone. The first
       byte of every epoch is a block start, which takes the register
       afresh.
     - 1.3.1 bench run ``framing`` (set before the field sync that restarts
       the decoder, cleared in the new epoch); the field run of the 1.3.1
       tree (set and cleared across the second field's sync)
   * - 23
     - Release 1.3.1. A MUTE write while the decoder is disabled has no
       block start to act on and could be lost before the next start.
     - medium
     - The register takes the write at once. The first block start after
       the next start uses it.
     - 1.3.1 bench run ``enable`` (set while disabled, kept by the write
       that enables, cleared in the first block)
   * - 24
     - Release 1.3.1. A MUTE write during a BIST session meets a stopped
       decoder and a held deinterleaver.
     - medium
     - The configuration port works on through BIST. The held output stage
       takes no block start, so the new value first acts at the first block
       start after BIST exit and the next start.
     - 1.3.1 bench run ``bist`` (set in the second session, cleared in the
       next epoch's first block)
   * - 25
     - Release 1.3.1. MUTE kept through a reset would leave a channel
       silent after a chip reset with no write to explain it.
     - medium
     - Reset clears MUTE and the muted state.
     - 1.3.1 bench run ``reset`` (set, then the reset in mid-traffic, then
       every byte of the next epoch delivered)
   * - 26
     - Release 1.3.1. A write whose last word arrives next to a block start
       has to fall on one side of it, or the RS decoder sees a partial
       block.
     - medium
     - The register is loaded at ``E + 1`` and the output stage samples it
       at the edge at which the block start leaves, so the block start at
       ``D`` takes the new value when ``E + 2 <= D`` and the old one
       otherwise (interface, section MUTE).
     - 1.3.1 bench run ``peak``: four writes sampled one and two clocks
       ahead of a block start, set and cleared, with the block start
       asserted at its exact edge
