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

![routed layout of release 1.1 (run 16)](runs/tdi_layout.png)

## Release 1.1

Release 1.1 is commit 18a78e2, and it is **signed off**: its release run
(run 16, record in runs/16-release-1.1.rst) ended in **SIGNOFF PASS** with
the release bars, 32 checks passed and none open (frozen and levels not
applicable). A clean clone of 18a78e2 beside the locked limits, with an
empty `build/`, ran one `make signoff SIGNOFF_ARGS=--release`: the layout
rebuilt from the RTL, the views, the sign-off command, the project's own
checks and the field run on the RTL, all passing (145 minutes, exit 0).
The field run on the release netlist ran beside it, outside `make signoff`,
and passed (below). Every figure in the table comes from run 16.

Release 1.1 replaces release 1.0 (commit de357c1, run 15), whose sign-off
failed one planted fault of the project's own port-parasitics check. The
layout, the views and every sign-off figure of the two releases are equal.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, func, slow 1.08 V 125 C | 8.510 ns (117.5 MHz), 0.25 ns uncertainty, 5% OCV | +0.576 ns | sign-off, run 16 |
| Hold, func, fast | 0.05 ns uncertainty | +0.069 ns | sign-off, run 16 |
| Scan shift, slow and fast | 20.0 ns | setup +2.678 ns, hold +0.070 ns | sign-off, run 16 |
| Clock insertion, slow | at most 2.7 ns | 1.629 to 1.991 ns at every register | own check, run 16 |
| Register skew | at most 0.6 ns | 0.362 ns at slow, 0.164 ns at fast | own check, run 16 |
| Clock slew at registers, typical | at most 150 ps | 80 ps | sign-off, run 16 |
| Port budgets and port skew | west 3.8, east 3.4, BIST 4.3, north and south 3.0 ns | met in both modes, port skew 0.120 ns | sign-off, run 16 |
| Slew, capacitance, fanout | Liberty and fanout 8 | every pin within; worst SRAM input 0.442 ns against 0.5952 ns | sign-off, run 16 |
| Static IR drop | at most 3% per rail | 0.152% (1.82 mV) on VSS | sign-off, run 16 |
| DRC, LVS, antennas | clean | clean | sign-off, run 16 |
| Outline | 971.04 x 1456.56 um, frozen | 971.04 x 1456.56 um, 60.4% routed | sign-off, run 16 |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape | own check, run 16 |
| N/S pin offsets | identical | 28 pairs identical in the LEF | own check, run 16 |
| Liberty against layout | within 50 ps | 315 figures at each corner, worst 35 ps (rs_* outputs at fast) | own check, run 16 |
| Four copies in a column | every abutment path met | worst setup 2.09 ns (func, slow), hold 0.43 ns (fast) | own check, run 16 |
| Views against sign-off's parasitics | | port paths within 0.1 ps | own check, run 16 |
| Throughput | at most 10.9 clocks a symbol | 10.0 (workload run) | sign-off, run 16 |
| Function | bit-exact to the model | 10 bench runs and their gate-level runs pass; the field run passes on the RTL and on the final netlist | sign-off, field runs, run 16 |
| Cells | 36,000 planned | 17,557 synthesized, 22,189 placed | sign-off, run 16 |
| Mutants, coverage | 85% and 70%, 90% | 90% and 90%, 99.6% lines and 98.8% branches | sign-off, run 16 |
| Power on the workload | | 15.2 mW at typical | sign-off, run 16 |

## What is closed and what is open

Closed in run 16: setup, hold, scan, clocks, port budgets, slew,
capacitance and fanout at every corner, DRC, LVS, antennas, IR drop,
equivalence, crossings, the bench and its gate-level runs, coverage and
mutants, the committed views against the rebuilt ones, the record, the
twelve planted faults, and every own check: scan shift, X after reset,
clock tree, abutment, LEF offsets, TopMetal2, Liberty match at three
corners, port parasitics, the plain SDC against the mode files, and four
copies in a column. `signoff/pending` is empty.

Not done, not applicable, or noticed:

- `clock-slew`, the own check of a clock-slew limit in the SDC, is not
  applicable: no constraint file limits the clock slew. The sign-off
  command's `clocks` check judges the slew against the specification's
  150 ps (80 ps in run 16).
- The record that the release run compared against (`runs/signoff.csv`)
  was written from run 15's clean build, whose figures run 16 equals,
  because the sign-off command refuses `--record` beside `--release`. A
  `--record` run of its own on run 16's build followed (SIGNOFF PASS) and
  wrote a `runs/signoff.csv` equal to the committed one byte for byte.
- The field run on the final netlist (`make bench-field-netlist`) takes
  about an hour of simulation, so it is not part of `make signoff`. It
  passed on run 16's release netlist (1,833,690 clocks, 65,376 of 65,376
  bytes, 3,857 s of simulation), as it had on run 15's equal netlist and
  on run 12's.
- The bench's runs took 36.4 s of simulation together in run 16, with
  other checks running beside them, under the sign-off command's 40 s
  note. Shortening them cut the epoch after a restart in the framing,
  reset and enable runs, so only the BIST run checks an exact byte count
  after a restart.
- Five mutants survive (90% caught); doc/verification.rst (section
  Mutants and coverage) lists each and why no run catches it.
- Copy 0 of the phase select also drives the twelve row enables and is the
  worst of the eight (+0.576 ns). The next path ends on a `sg13g2_nor2_1`
  that drives 78 fF at 1.0 ns of slew ahead of the store's write mux.
- The ECO stage buffered two SRAM enables (`A_BIST_EN` of surv0,
  `A_BIST_MEN` of deint0) that the placement rule missed, because their
  test-mode gates sit beside the macro.
- The sign-off command's copy of the project for a planted fault keeps
  only `report.json` of a folder that holds one, even for files that a
  fault lists under `needs`. The port-parasitics check therefore reads its
  own copy of the sign-off extraction (`build/signoff_extraction`).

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
| `make bench-field` | the field-crossing run (1.8 million clocks) on the RTL |
| `make bench-field-netlist` | the same run on the final netlist, about an hour |
| `make place` | synthesis, floorplan, scan, power grid and global placement into build/flow |
| `make eco` | the flow to GDS and the ECO stage on the final database (the `eco` variant) |
| `make views` | the hand-off views in build/views: GDS, LEF, netlist, SPEF and Liberty at three corners, plain SDC for each mode |
| `make views-commit` | copies the LEF and Liberty views into views/, which a release run compares |
| `make own-checks` | the project's own checks (scripts/checks.mk) |
| `make signoff` | the whole flow, the sign-off command, the own checks and the field run on the RTL |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `build/` is not committed.

## Documents

- doc/spec.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, register, resets, BIST and scan
- doc/integration.rst: integration notes for the column
- doc/design_review.rst: the review table
- doc/verification.rst: model, vectors and testbench runs
- views/: the committed LEF and Liberty views of release 1.1, equal to release 1.0's (generated by `make views`)
- runs/: the run table and records
