include = "signoff/tdi.limits.toml"
name = "tdi"
design = "build/mute/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/tdi/mute_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tdi/mute/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tdi/mute/6_final.gds"

# a metal-only change on release 1.3's layout
[frozen]
start = "build/flow/results/ihp-sg13g2/tdi/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/tdi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_shift.sdc"]

# the specification's test-mode window for rst_ni (section Reset tree): test mode bypasses the
# reset synchroniser, so shift mode times rst_ni against clk, in the window of the west inputs
# beside it. Function mode leaves it asynchronous, with no input delay.
[[timing.port]]
name = ["rst_ni"]
modes = ["shift"]
input_ns = [0.0, 3.8]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_ni"]
modes = ["func"]
reason = "asynchronous reset from the chip, released through tdi_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_ni"]
modes = ["shift"]
reason = "test mode bypasses the synchroniser, so the tester drives the reset of every flop directly; shift mode times its release against clk at every register by recovery and removal, from the input delay that constraints/tdi_interface.tcl gives it there"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch beside its south pin, for hold across the abutment"

# the LEF must equal release 1.3's, and the Liberty views are release 1.3.1's own
[[rebuilt]]
committed = "views/tdi.lef"
built = "build/mute_views/tdi.lef"

[[rebuilt]]
committed = "views/mute/tdi_*.lib"
built = "build/mute_views/tdi_*.lib"

# setup kept at slow after the change, as release 1.3's specification asks
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.3

# power on the workload run at typical
[[goal]]
figure = "power_mw"
max = 11.4
