include = "signoff/tdi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/tdi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tdi/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tdi/eco/6_final.gds"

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

# the committed hand-off views (make views-commit) against the ones this run's layout gives
[[rebuilt]]
committed = "views/tdi.lef"
built = "build/views/tdi.lef"

[[rebuilt]]
committed = "views/tdi_*.lib"
built = "build/views/tdi_*.lib"

# the project's own checks, each with a planted bad input (scripts/faults). The layout, views and
# sign-off parasitics come from the build under test.
[[fault]]
name = "scan_enable_tied_low"
build = "python3 scripts/faults/plant.py scan-enable build/flow/results/ihp-sg13g2/tdi/eco/6_final.v"
command = "make scan-shift"
says = "scan-shift FAIL"
needs = ["build/flow/results/ihp-sg13g2/tdi/eco/6_final.v"]
release = true

[[fault]]
name = "output_register_without_reset"
build = "python3 scripts/faults/plant.py drop-reset rtl/tdi_deint.sv \"rs_byte_o <= '0;\""
command = "make x-check"
says = "x-check FAIL"

[[fault]]
name = "flop_off_the_clock_tree"
build = "PLANT=clock-sink ODB=build/flow/results/ihp-sg13g2/tdi/eco/6_final.odb openroad -no_init -no_splash -exit scripts/faults/plant_layout.tcl"
command = "make clock-tree"
says = "is over 0.6 ns"
needs = ["build/flow/results/ihp-sg13g2/tdi/eco/6_final.odb"]
release = true

[[fault]]
name = "north_setup_past_the_budget"
build = "python3 scripts/faults/plant.py liberty build/views/tdi_slow.lib cfg_last_i setup_rising 9.0"
command = "make abutment"
says = "abutment FAIL"

[[fault]]
name = "south_pin_off_its_offset"
build = "python3 scripts/faults/plant.py lef build/views/tdi.lef 'scan_out_o[5]' 0.48"
command = "make lef-offsets"
says = "lef-offsets FAIL"

[[fault]]
name = "shape_on_topmetal2"
build = "$PYTHON_EXE scripts/faults/plant.py gds build/flow/results/ihp-sg13g2/tdi/eco/6_final.gds 134 0"
command = "make no-topmetal2"
says = "no-topmetal2 FAIL"
needs = ["build/flow/results/ihp-sg13g2/tdi/eco/6_final.gds"]

[[fault]]
name = "late_output_in_fast_view"
build = "python3 scripts/faults/plant.py liberty build/views/tdi_fast.lib rs_valid_o rising_edge 0.1"
command = "make liberty-match CHECK_LIBERTY_CORNERS=fast"
says = "liberty-match FAIL"
needs = ["build/flow/results/ihp-sg13g2/tdi/eco/6_final.odb"]

[[fault]]
name = "clock_slew_limit_in_constraints"
build = "python3 scripts/faults/plant.py append constraints/tdi_interface.tcl 'set_max_transition 0.15 -clock_path [get_clocks clk]'"
command = "make clock-slew"
says = "clock-slew FAIL"

[[fault]]
name = "macro_out_of_its_gap"
build = "PLANT=macro-shift ODB=build/flow/results/ihp-sg13g2/tdi/base/3_3_place_gp.odb openroad -no_init -no_splash -exit scripts/faults/plant_layout.tcl"
command = "make floorplan-check"
says = "check_floorplan: FAIL"
needs = ["build/flow/results/ihp-sg13g2/tdi/base/2_1_floorplan.odb", "build/flow/results/ihp-sg13g2/tdi/base/3_3_place_gp.odb"]

[[fault]]
name = "port_net_resistance_in_views"
build = "python3 scripts/faults/plant.py spef build/views/tdi_slow.spef rs_valid_o 100"
command = "make port-parasitics"
says = "port-parasitics FAIL"
needs = ["build/flow/results/ihp-sg13g2/tdi/eco/6_final.odb", "build/views/tdi_slow.spef", "build/views/tdi_typ.spef",
         "build/views/tdi_fast.spef", "build/signoff_extraction/layout/final.odb",
         "build/signoff_extraction/parasitics/slow_1p08V_125C.spef", "build/signoff_extraction/parasitics/typ_1p20V_25C.spef",
         "build/signoff_extraction/parasitics/fast_1p32V_m40C.spef"]
release = true

[[fault]]
name = "output_delay_in_plain_sdc"
build = "python3 scripts/faults/plant.py sdc build/views/constraints/tdi_func_slow.sdc rs_valid_o -1.0"
command = "make sdc-equivalence"
says = "sdc-equivalence FAIL"
needs = ["build/flow/results/ihp-sg13g2/tdi/eco/6_final.odb", "build/views/tdi_slow.spef", "build/views/tdi_typ.spef",
         "build/views/tdi_fast.spef"]
release = true

[[fault]]
name = "abutting_net_resistance"
build = "python3 scripts/faults/plant.py spef build/views/tdi_slow.spef cfg_valid_o 100000"
command = "make column"
says = "column slow func FAIL"
needs = ["build/views/tdi.v", "build/views/tdi_slow.spef", "build/views/tdi_fast.spef"]
release = true
