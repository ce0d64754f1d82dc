# tdi

`tdi` is the ATSC 8-VSB trellis decoder and byte deinterleaver of a
quad-channel ATSC 1.0 demodulator, hardened in IHP SG13G2 as a hard macro
that is placed four times in a column. It takes one channel's equalized
soft symbols on its west edge, decodes the twelve interleaved trellis codes
(4-state, or 8-state partial response with the co-channel comb) on one
shared eight-state add-compare-select array, and delivers deinterleaved
bytes with RS block marks to the Reed-Solomon decoder on its east edge. A
configuration packet stream and eight scan chains pass from its north edge
to its south edge at identical offsets, so copies abut and chain. Five
512x32 SRAMs hold the survivors and the 52-branch byte deinterleaver.

![routed layout of run 06](runs/tdi_layout.png)

## Targets and results

Figures are from run 06: one `make signoff` in a clean clone of commit
842cec4 (RTL of commit 128ce51), which rebuilt the layout of runs 03 and
04 exactly, unless a row says otherwise. The design is **not signed off**:
the sign-off command's verdict was SIGNOFF OPEN, with 28 checks passing and
`electrical` open on three SRAM input slews, which stand in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow 1.08 V 125 C | 8.510 ns (117.5 MHz), 0.25 ns uncertainty, 5% OCV | +0.121 ns | 06 |
| Hold, fast | 0.05 ns uncertainty | +0.019 ns | 06 |
| Scan shift | 20.0 ns | setup +2.82 ns, hold +0.051 ns | 04 |
| Clock insertion, slow | at most 2.7 ns | 1.612 to 1.991 ns at every register and macro clock pin | own check, 06 |
| Flip-flop skew | at most 0.6 ns | 0.379 ns at slow, 0.170 ns at fast | own check, 06 |
| Port budgets | west 3.8, east 3.4, BIST 4.3, north and south 3.0 ns | met in both modes (sdc, slack, clocks pass) | 06 |
| Abutment of two copies | 8.26 ns | worst 2.57 ns, hold margin at least 0.53 ns | own check, this flow's views of run 06's layout |
| Slew, capacitance, fanout | Liberty and fanout 8 | 3 SRAM pins over at slow, worst 0.752 ns against 0.5952 ns (pending) | 06 |
| Static IR drop | at most 3% per rail | 0.149% (1.79 mV) | 04 |
| DRC, LVS, antennas | clean | clean | 06 |
| Outline | 1.5 times as tall as wide, 53% | 971.04 x 1456.56 um, 53.3% at floorplan, 59.7% routed | 01, 06 |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape | own check, 06 |
| N/S pin offsets | identical | 28 pairs identical in the LEF | own check, 06 views |
| Liberty against layout | within 50 ps | inputs and insertion within 50 ps; 38 outputs driven by sg13g2_buf_1 read 50 to 68 ps late at slow (pending) | own check, this flow's views of run 06's layout |
| Throughput | at most 10.9 clocks a symbol | 10.0 (workload run) | 06 |
| Function | bit-exact to the model | 10 bench runs, gate-level runs and the field run pass | 06 |
| Cells | 60,000 ceiling | 17,566 synthesized, 21,820 placed | 06 |
| Mutants, coverage | 85% and 70%, 90% | 90% and 90%, 99.6% lines and 98.75% branches | 04 |
| Power on the workload | | 14.8 mW | 06 |

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size
(frozen at commit 128ce51), the testbench, the constraints of both modes,
the flow to GDS with scan, clock tree and power grid, the hand-off views
(`make views`), one `make signoff` from a clean checkout to a verdict
(run 06), and 28 of the sign-off command's 29 applicable checks on its
layout.

Open, each with its figure in `signoff/pending`:

- `electrical`: three SRAM input pins over their 0.5952 ns slew limit at
  the slow corner, on nets that run over the macro column.
- `liberty-match` (own check): the slow view reads outputs driven by
  `sg13g2_buf_1` 50 to 68 ps later than the routed block.

Both have a fix in `flow/eco.tcl`, an ECO on the routed database that
buffers the SRAM inputs whose slew comes near the limit and puts a
`sg13g2_buf_4` after each `sg13g2_buf_1` output driver (runs 07 to 11).
In run 11 (clean `make signoff` of commit 47619f1) it fixed every slew,
the Liberty match passed at all three corners, and sign-off read setup
+0.344 ns and hold +0.040 ns, but the router's
runs in the same session left 22,637 minimum-area and spacing violations
(routing and drc failed). The flow does not run the ECO until that is
solved. Its other stages are those of run 06 (commit 842cec4); this
commit's `make signoff` has not been run as a whole. The Liberty and
abutment rows above come from this commit's `flow/views.tcl` and checks on
run 06's database.

The field run (`make bench-field`) passed on the RTL and has not been run
on a netlist. The bench took 49 s in run 06, over the sign-off command's
40 s note.

## Using it

The test command is

    bash .ci/run

which runs `make ci`: the model's self-checks, the vectors against the
model, `signoff run signoff/tdi.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, `signoff run --early` on the placed
database, and the floorplan check.

| Target | Does |
|---|---|
| `make vectors` | regenerates tests/cases from the model |
| `make bench` | lock, design and the ten bench runs through sign-off |
| `make bench-field` | the field-crossing run (1.8 million clocks), outside the bench's time budget |
| `make place` | synthesis, floorplan, scan, power grid and global placement into build/flow |
| `make views` | the flow to GDS and the hand-off views in build/views |
| `make own-checks` | the project's own checks (scripts/checks.mk) |
| `make signoff` | the whole flow, the sign-off command, the own checks and the field run |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `build/` is not committed.

## Documents

- doc/spec.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, register, resets, BIST and scan
- doc/integration.rst: integration notes
- doc/design_review.rst: the review table
- doc/verification.rst: model, vectors and testbench runs
- runs/: the run table and records
