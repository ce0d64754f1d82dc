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

![routed layout of release 1.3 (runs 20, 21 and 24), spare clusters framed in magenta](runs/tdi_layout.png)

## Release 1.3.1 (MUTE, a metal-only ECO on release 1.3)

Runs 26 and 27 signed off releases 1.3 and 1.3.1 again at commit
c600247, whose reset run reads the deinterleaver back after a reset, with
the same layouts and figures (section What is closed and what is open).

Release 1.3.1 is commit d180cf1, signed off in run 25 (record in
runs/25-release-1.3.1.rst): **SIGNOFF PASS** with the release bars on
`signoff/tdi_mute.toml`, 32 checks passed, `frozen` among them, with
`levels` and `faults` not applicable. A clean clone of d180cf1 beside the
locked limits, with an empty `build/`, ran one `make mute-signoff
SIGNOFF_ARGS=--release`: release 1.3's database rebuilt from the RTL, the
ECO on it, its views, the synthesis of the patched RTL, the sign-off
command and the own checks (103 minutes, exit status 0). The ECO, its
spares and its layers are those of run 22, and shift mode times `rst_ni`
as in release 1.3 (below).

It adds one field to the configuration register: MUTE, bit 3 of
register 0, which holds back whole RS blocks at the east edge while the
decoder runs on (doc/interface.rst, section MUTE). Release 1.3 ignores
the bit. The change is made in metal on release 1.3's spares:

- The RTL, model and testbench changes are one patch, `eco/mute.patch`,
  applied to a copy in `build/mute`. Release 1.3's own files are
  unchanged, and `make signoff` still builds release 1.3.
- `flow/mute_eco.tcl` connects 13 spare gates and one spare diode of
  release 1.3's 627 spare cells and moves five pins of existing cells,
  then routes the changed nets: 3 `sg13g2_sdfrbpq_1` (held value, MUTE
  field, muted state), 3 `sg13g2_mux2_1`, 3 `sg13g2_buf_2`, one each of
  `sg13g2_nand2_1`, `sg13g2_inv_1`, `sg13g2_nor2_1` and `sg13g2_a21oi_1`,
  and one `sg13g2_antennanp` for the antenna rule.
- The sign-off command's `frozen` check counted 0 cells added, removed,
  resized or moved and 413 nets rerouted, with the base layers, pins, pin
  order and outline unchanged. Every metal and via layer from Metal1 to
  TopMetal1 differs from release 1.3, because the router moved
  neighbouring wires too, and every base layer is equal
  (`make mute-layers`).
- The LEF equals release 1.3's. The Liberty views are new (views/mute).
- The MUTE flops are spare flops, so they sit on the scan chains.

![release 1.3.1: the spare cells in use and the patch's wires marked in magenta (make mute-pictures on the candidate build of b5e03da; runs 22 and 25 made the ECO with the same spares, Liberty views and layer figures)](runs/tdi_mute_layout.png)

| Target | Specification | Release 1.3.1 (run 25) | Release 1.3 (run 24) |
|---|---|---|---|
| Setup, func, slow | at least 0.3 ns kept | +0.475 ns | +0.514 ns |
| Hold, func, fast | 0.05 ns uncertainty | +0.036 ns | +0.037 ns |
| Scan shift, setup at slow and hold at fast | 20.0 ns | +3.874 ns, +0.036 ns | +3.874 ns, +0.037 ns |
| `rst_ni` in shift mode, recovery at slow and removal at fast | met against `clk` | +12.588 ns, +0.195 ns | +12.585 ns, +0.195 ns |
| Power on the workload, typical | at most 11.4 mW | 11.23 mW | 11.23 mW |
| Static IR drop | at most 3% | 0.106% | 0.106% |
| Clock slew, port skew | 150 ps; met | 85 ps, 0.311 ns | 85 ps, 0.311 ns |
| Liberty against layout | within 50 ps | worst 24 ps at slow and fast | worst 24 ps |
| Four copies in a column | every abutment path met | worst setup 1.98 ns, hold 0.39 ns | the same |
| Cells | no cell added or moved | 22,368 placed, 0 added, removed, resized or moved | 22,368 placed |
| Function | bit-exact to the model | 10 bench runs with MUTE cases, and their gate-level runs on the ECO's netlist, pass | 10 bench runs |
| Bench time | under 40 s | 25.9 s | 23.0 s |
| Mutants, coverage | 85% and 70%, 90% | 93% and 90%, 99.6% and 98.8% | 93% and 90%, 99.6% and 98.8% |

The worst setup path at slow now runs through the patch. It starts at the
BIST sequencer, passes the deinterleaver's stop term (a `sg13g2_nor2_1`
with 1.5 ns of slew, as in release 1.3) and the four gates of the patch in
cluster 12, and ends on the hold term of `rs_byte_o[6]`. Worst-path
excerpts are in runs/22-worst-paths.txt (run 22; run 25's ECO took the
same spares and gives the same setup slack).

Open in release 1.3.1:

- The bench cannot show two parts of the MUTE logic at the pins: the
  muted state's reset and the `~clear` term of the block start. An RTL
  copy without either passed every run, because the first byte of every
  epoch is a block start (doc/verification.rst, section Release 1.3.1).
- The bench's exact-edge check assumes the 46-clock latency from a
  block's last symbol to its start at the pins, a constant in the bench.
- Muted blocks leave 1,656 bytes out of the byte-for-byte comparison.
- The field run was made on the patched RTL by hand (1,834,090 clocks,
  64,755 of 64,755 bytes, 621 muted), with no make target, and not on the
  ECO's netlist.
- `make ci` runs none of the 1.3.1 targets.
- A mutant draw with `--seed 1` fails the mutants bar (23 of 30 against
  26) on release 1.3 and 1.3.1 alike, with nine survivors outside the
  MUTE logic. The default draw passes.
- Every metal mask changes. Holding the upper masks would need the held
  nets made special before the route, which was not done.

## Release 1.3 (signed off)

Release 1.3 is commit d180cf1, signed off in run 24 (record in
runs/24-release-1.3.rst): **SIGNOFF PASS**, 32 checks passed, with
`frozen` and `levels` not applicable. A clean clone of d180cf1 beside the
locked limits, with an empty `build/`, ran one `make signoff
SIGNOFF_ARGS=--release`: the layout rebuilt from the RTL, the views, the
sign-off command, the project's own checks and the field run on the RTL
(100 minutes, exit status 0). Every own check and the field run passed.
The layout is that of runs 20 and 21: the rebuilt LEF and Liberty views
equal the committed ones, and every database and view equals run 23's
candidate build file for file. Every figure in the table comes from
run 24 unless it names another run.

Test mode bypasses the reset synchroniser, so `rst_ni` is then the reset
of every register. Shift mode times it against `clk`, in the window of
the west inputs (0.0 to 3.8 ns after the mean clock arrival), and checks
recovery and removal from it at every register; function mode bounds it
by one period, since the synchroniser takes its release (specification,
section Reset tree; integration notes, section Reset and test mode;
runs/23-shift-reset-timing.rst).

Release 1.2 (commit cd11776, run 18) and release 1.1 (commit 18a78e2,
run 16) are signed off too. Both stay buildable from their commits.

Release 1.3 adds what the block needs for its life after tape-out, with the
RTL and the constraints of release 1.2:

- 57 spare clusters of 8 gates (456 gates, with a diode and two ties each)
  on a 140 um grid, every logic cell within 99.6 um of one. The spare
  flops are clocked, reset and on the scan chains (specification, section
  Spare cells).
- Decoupling cells in every free gap of four sites or more, placed ahead
  of the detailed route: 1.34 nF between `VDD` and `VSS` at typical
  (specification, section Power grid).
- A reset tree built from the synchroniser, 479 buffers in four levels,
  with at most 0.206 ns of slew at a register at slow where release 1.2's
  repair chains gave 0.916 ns (specification, section Reset tree).
- Placement buffers every SRAM pin that a weak gate drives, and the ECO
  stage upsizes a driver over 85% of its capacitance limit (two in this
  build).
- The testbench checks the exact byte count after a restart in every run
  that restarts, and reads back the deinterleaver's words through BIST,
  which catches one more mutant.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, func, slow 1.08 V 125 C | 8.510 ns (117.5 MHz), 0.25 ns uncertainty, 5% OCV, at least 0.3 ns kept | +0.514 ns | sign-off, run 24 |
| Hold, func, fast | 0.05 ns uncertainty | +0.037 ns | sign-off, run 24 |
| Scan shift, slow and fast | 20.0 ns | setup +3.874 ns, hold +0.037 ns | sign-off, run 24 |
| Clock insertion, slow | at most 2.7 ns | 1.323 to 1.860 ns at every register | own check, run 24 |
| Register skew | at most 0.6 ns | 0.537 ns at slow, 0.213 ns at fast | own check, run 24 |
| Clock slew at registers, typical | at most 150 ps | 85 ps | sign-off, run 24 |
| Port budgets and port skew | west 3.8, east 3.4, BIST 4.3, north and south 3.0 ns; `rst_ni` 3.8 ns in shift mode | met in both modes; port skew 0.223 ns in func, 0.311 ns in shift, where `rst_ni` puts all 3,365 registers on a port path | sign-off, run 24 |
| Slew, capacitance, fanout | Liberty and fanout 8 | every pin within; worst SRAM input 0.384 ns against 0.5952 ns | sign-off, run 24 |
| Reset slew at the registers, slow | at most 0.3 ns | 0.206 ns | own check, run 24 |
| Reset recovery at slow and removal at fast | met in both modes | func, from the synchroniser: +5.17 ns, +0.65 ns; shift, from `rst_ni` against `clk`: +12.59 ns, +0.195 ns | sign-off, run 24 |
| Static IR drop | at most 3% per rail | 0.106% (1.27 mV on VDD) | sign-off, run 24 |
| DRC, LVS, antennas | clean | clean, with the decoupling cells | sign-off, run 24 |
| Outline | 971.04 x 1456.56 um, frozen | 971.04 x 1456.56 um, 58.6% routed | sign-off, run 24 |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape | own check, run 24 |
| N/S pin offsets | identical | 28 pairs identical in the LEF | own check, run 24 |
| Liberty against layout | within 50 ps | 315 figures at each corner, worst 24 (bist_dout_o at slow, cfg_data_o at fast) ps | own check, run 24 |
| Four copies in a column | every abutment path met | worst setup 1.98 ns (func, slow), hold 0.39 ns (fast) | own check, run 24 |
| Views against sign-off's parasitics | | port paths within 0.1 ps | own check, run 24 |
| Plain SDC against the mode files | within 0.1 ps at each corner (own tolerance) | 42,693 port figures equal | own check, run 24 |
| Throughput | at most 10.9 clocks a symbol | 10.0 (workload run) | sign-off, run 24 |
| Function | bit-exact to the model | 10 bench runs and their gate-level runs pass; the field run passes on the RTL and on the release netlist (1,833,690 clocks, 65,376 of 65,376 bytes) | sign-off and field runs, run 24 (the netlist run on run 23's build, whose netlist equals run 24's) |
| Bench time | all runs under 40 s together | 23.0 s of simulation (30.0 s in run 21, 37.4 s in run 20, on busier machines) | sign-off, run 24 |
| Cells | 36,000 planned | 17,557 synthesized, 22,368 placed, of which 627 are spare gates, diodes and ties | sign-off and own check, run 24 |
| Spare cells | about 2% of the placed cells, each logic cell within about 100 um | 456 gates (2.1% of 21,741), worst 99.6 um | own check, run 24 |
| Decoupling | total capacitance on each rail | 1.34 nF between VDD and VSS at typical (35,941 `sg13g2_decap_8`, 3,699 `sg13g2_decap_4`) | cells in the layout of runs 20, 21 and 24, per-cell AC analysis |
| Mutants, coverage | 85% and 70%, 90% | 93% and 90%, 99.6% lines and 98.8% branches | sign-off, run 24 |
| Power on the workload | at most 11.4 mW | 11.23 mW at typical | sign-off, run 24 |

Spare counts by cell: 57 each of `sg13g2_inv_1`, `sg13g2_nand2_1`,
`sg13g2_nor2_1`, `sg13g2_xor2_1`, `sg13g2_mux2_1`, `sg13g2_buf_2` and
`sg13g2_sdfrbpq_1`, 29 `sg13g2_a21oi_1` and 28 `sg13g2_o21ai_1`, with 57
`sg13g2_antennanp` and 114 `sg13g2_tielo`. The spares count toward no
size figure of the specification.

Power by class, from the sign-off power report of each release
(`scripts/power_classes.py`, with the tree's buffers as
`flow/cts_report.tcl` lists them on the final layout):

| Class | Release 1.1 (run 16) | Release 1.2 (run 18) | Release 1.3 (run 20) |
|---|---|---|---|
| clock tree buffers ahead of the gates | 291 cells, 6.02 mW | 117 cells, 1.69 mW | 155 cells, 2.13 mW |
| clock tree buffers behind a gate | 1,075 cells, 0.72 mW | 767 cells, 0.35 mW | 766 cells, 0.35 mW |
| SRAMs | 5, 4.22 mW | 5, 4.22 mW | 5, 4.22 mW |
| registers | 3,308, 2.85 mW | 3,308, 2.84 mW | 3,365, 3.13 mW |
| clock gates | 135, 0.26 mW | 135, 0.25 mW | 135, 0.25 mW |
| other logic | 1.11 mW | 1.12 mW | 1.16 mW |
| total | 15.18 mW | 10.46 mW | 11.23 mW |

The 57 spare flops are sinks of the free clock tree and mostly lie apart
from other flops, so the free tree grew by 38 buffers and 0.44 mW. The
registers drew 0.29 mW more, of which the spare flops explain about
0.05 mW; the rest was not traced. The decoupling cells leak 29.9 uW at
typical and the reset tree 0.09 uW.

The survivor SRAMs' 1.94 mW each is what the traceback needs: on the
workload run every survivor access serves a decoded byte (34 reads a
traceback, 0.5 writes and 4.25 reads a symbol for each macro, `make
sram-accesses`), so the RTL is unchanged.

## What is closed and what is open

The figures here come from commit d180cf1 (runs 23 to 25) unless they
name runs 26 and 27. Commit c600247 adds three epochs to the reset run
(the model, its vectors and the MUTE patch's copy of the model) and
changes no RTL, constraint or flow script. Runs 26 and 27 signed off
both releases again at c600247, from clean clones with the release bars:
SIGNOFF PASS for each, every own check passed, and every figure equals
runs 24 and 25 except the bench time (24.3 s and 17.0 s of simulation)
(runs/26-reset-readback.rst). Later commits change documents and run
records only. `.ci/run` passed on c600247 in a fresh clone with an empty
HOME (331 s).

Closed in run 24 (release 1.3): every check of the sign-off command with
the release bars, all twelve planted faults included, recovery and
removal from `rst_ni` in shift mode among them, and the workload power of
11.23 mW against the aim of at most 11.4 mW, which the sign-off command
does not judge. Every own check passed: scan shift, X after reset, clock
tree, reset tree, spare cells, abutment, LEF offsets, TopMetal2, Liberty
match at three corners, port parasitics, plain SDC against the mode
files, and four copies in a column. `.ci/run` passed on commit d4d92c8 in a
fresh clone with an empty HOME (8 minutes). It runs no release 1.3.1
target.

Closed in run 25 (release 1.3.1): every check of the sign-off command
with the release bars on `signoff/tdi_mute.toml`, `frozen` with the base
layers, pins, pin order and outline unchanged, and its two goals (setup
at slow at least 0.3 ns, workload power at most 11.4 mW). Own checks on
the ECO's layout and views: scan shift, clock tree, reset tree,
abutment, LEF offsets, TopMetal2, Liberty match at three corners, plain
SDC against the mode files, and four copies in a column all passed. The own checks `x-check`,
`spare-cells` and `port-parasitics` were not run on release 1.3.1:
`x-check` simulates the unpatched RTL, the spare check counts the spares
as release 1.3 placed them, and the parasitics check needs a separate run
of the sign-off command's extraction. Release 1.3.1 has no planted
faults of its own.

Not done, not applicable, or noticed:

- The plain SDC is now one file for each mode and corner, six in all. A
  file read at another corner than its own moves every port figure by the
  spread of the two reference registers, up to 2.9 ps on this layout.
- The spare flops cost about 0.44 mW of clock tree power. Parking them
  behind a clock gate whose enable is tied off would save most of it, at
  the price of one more metal change when one is taken into use. The
  register class also rose 0.29 mW, and most of that was not traced.
- The hold slack left at fast is 37 ps, on `bist_en_i` (18 ps in release
  1.2).
- The VDD static drop rose from 0.72 to 1.27 mV while VSS fell; the cause
  was not traced.
- The ECO stage's detailed route began with 1,607 Metal1 spacing
  violations after two cell swaps and cleared them in its own iterations;
  their cause was not traced.
- The flow's parasitics estimate at global route reads setup about
  0.28 ns worse than sign-off. The via resistance of the platform's RC
  file (2 against 20 ohm) does not explain it (runs/18-parasitics-estimate.rst),
  so the RC is unchanged.
- The global-route database of two clean runs differs in the pin-access
  numbering of five diodes, and nothing reaches the layout
  (runs/18-global-route-database.rst).
- The hand-off netlist leaves out the antenna diodes and the spare diodes
  (physical-only cells), while the SPEF routes through their pins. The
  column check puts them back; a chip-level timing run on the views must
  do the same.
- The root keeps 17 delay buffers, and the buffers behind a gate are still
  `sg13g2_buf_8`, as in release 1.2.
- `clock-slew`, the own check of a clock-slew limit in the SDC, is not
  applicable: no constraint file limits the clock slew. The sign-off
  command's `clocks` check judges the slew against the specification's
  150 ps.
- Four mutants survive (28 of 30 caught over all modules);
  doc/verification.rst (section Mutants and coverage) lists each with the
  runs tried and what the mutants check records for it. The catch of the
  engine 1 mutant depends on where a stop falls in the bist run.
- A traceback byte offered at reset never shows at the east pins, because
  the first bytes after the next start overwrite its deinterleaver lanes
  before any byte is valid. The reset run's last session shows it: it
  follows a reset at a drained point and a start too short to deliver a
  byte, and reads back the earlier epoch's lanes (doc/verification.rst,
  section Mutants and coverage). The default mutant draw does not include
  that mutant.
- The record (`runs/signoff.csv`) comes from a `--record` run of the
  recorded groups on run 23's candidate build, because the sign-off
  command refuses `--record` beside `--release`. Runs 24 and 25 lay
  within 2% of it in every figure.
- `rst_ni` has no budget in the specification's limits. Its shift-mode
  window, 0.0 to 3.8 ns as for the west inputs, is the project's choice,
  given to the sign-off command by a `[[timing.port]]` entry in
  `signoff/tdi.toml` and `signoff/tdi_mute.toml`. Recovery leaves
  12.59 ns, so the window could be wider; removal leaves 0.195 ns at
  fast, at the synchroniser's first stage.
- Scan capture is not a sign-off mode. Its reset reaches the registers
  through the cells that shift mode times, but no check times it there.
- The flow's constraints keep the function mode's bound on `rst_ni` for
  both of its paths, since `test_mode_i` is free there, so the flow makes
  no repair for shift mode's removal. Sign-off's shift mode judges it.
- The bound of 298 clocks on byte latency (doc/interface.rst, section
  Bytes) is derived from the RTL in the specification and not tight. No
  bench run measures the latency or checks the bound.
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
| `make sram-accesses` | the workload run with the survivor macros' accesses counted |
| `make place` | synthesis, floorplan, scan, power grid and global placement into build/flow |
| `make cts` | the clock tree and its repair, with the tree report `4_cts_tree.txt` |
| `make eco` | the flow to GDS and the ECO stage on the final database (the `eco` variant) |
| `make views` | the hand-off views in build/views: GDS, LEF, netlist, SPEF and Liberty at three corners, plain SDC for each mode at each corner |
| `make views-commit` | copies the LEF and Liberty views into views/, which a release run compares |
| `make own-checks` | the project's own checks (scripts/checks.mk) |
| `make signoff` | the whole flow, the sign-off command, the own checks and the field run on the RTL |
| `make mute-tree` | release 1.3.1's design in build/mute: a copy with eco/mute.patch (the MUTE field) applied, its vectors and its design.json |
| `make mute-bench` | lock, design and the ten bench runs of release 1.3.1 through sign-off (signoff/tdi_mute.toml) |
| `make mute-synth` | synthesis of the copy's RTL, which sign-off proves the ECO against |
| `make mute` | release 1.3's database, then the metal-only ECO on it (flow/mute_eco.tcl) |
| `make mute-views`, `make mute-views-commit` | release 1.3.1's views in build/mute_views, and its Liberty views into views/mute |
| `make mute-signoff` | release 1.3.1 from an empty build/: the ECO, its views, `signoff run signoff/tdi_mute.toml` and the own checks on it |
| `make mute-checks`, `make mute-pictures`, `make mute-layers` | the own checks on release 1.3.1, its layout picture, and the area that differs on each layer from release 1.3 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, ngspice and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `build/` is not committed.

## Documents

- doc/spec.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, register, resets, BIST and scan
- doc/integration.rst: integration notes for the column
- doc/design_review.rst: the review table
- doc/verification.rst: model, vectors and testbench runs
- views/: the committed LEF and Liberty views of release 1.3 (generated by `make views`)
- runs/: the run table and records
