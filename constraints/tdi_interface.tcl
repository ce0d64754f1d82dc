set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
set west_inputs [get_ports {eq_* chan_id_i*}]
set east_outputs [get_ports {rs_*}]
set bist_inputs [get_ports {bist_*_i*}]
set bist_outputs [get_ports {bist_dout_o*}]
set north_inputs [get_ports {cfg_*_i* scan_*_i* test_mode_i}]
set south_outputs [get_ports {cfg_*_o* scan_*_o* test_mode_o}]

# drivers and loads. the hand-off timing views are written with tdi_ideal_drivers set,
# because write_timing_model would count the clock driver into every arc.
if {![info exists ::tdi_ideal_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]
set_load 0.010 $north_inputs
set_load 0.010 $south_outputs

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 3.8 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 3.4 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

set_input_delay {*}$outside -max 4.3 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 4.3 $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs

# the abutting copy's own inside path is this copy's outside delay. with 8.26 ns after
# uncertainty, an outside delay of 5.26 ns holds each side of the abutment to 3.0 ns inside.
set_input_delay {*}$outside -max 5.26 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 5.26 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# rst_ni. The file that sources this one sets tdi_reset_bypassed: 1 where test_mode_i is held at 1,
# so that tdi_reset_sync passes rst_ni straight to the reset tree, and 0 elsewhere.
if {![info exists ::tdi_reset_bypassed]} {
  error "tdi_interface.tcl: the mode file sets tdi_reset_bypassed before it sources this file"
}
if {$::tdi_reset_bypassed} {
  # rst_ni is the asynchronous reset of every register, so its release is timed against clk at
  # each of them by recovery and removal. The tester changes it in the window of the west
  # inputs beside it.
  set_input_delay {*}$outside -max 3.8 [get_ports rst_ni]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_ni]
} else {
  # rst_ni is asynchronous and its release is synchronised inside (tdi_reset_sync), so it gets
  # a bound of one functional period instead of a clocked budget
  set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_ni]
  # no hold check on rst_ni: the synchroniser takes the release, and assertion is asynchronous
  set_false_path -hold -from [get_ports rst_ni]
}
