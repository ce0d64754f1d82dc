create_clock -name clk -period 8.510 [get_ports clk]

# functional mode: scan shift and test mode are held off
set_case_analysis 0 [get_ports scan_en_i]
set_case_analysis 0 [get_ports test_mode_i]

# the synchroniser takes the release of rst_ni (tdi_interface.tcl)
set ::tdi_reset_bypassed 0

source constraints/tdi_interface.tcl

# scan_out_o carries the chains only while shifting. in functional mode the next copy
# holds its own scan enable low too and ignores it.
set_false_path -to [get_ports scan_out_o*]
