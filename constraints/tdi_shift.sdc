create_clock -name clk -period 20.0 [get_ports clk]

# scan shift mode: the chains shift and the reset synchroniser is bypassed
set_case_analysis 1 [get_ports scan_en_i]
set_case_analysis 1 [get_ports test_mode_i]

# the synchroniser's bypass is selected, so rst_ni is timed against clk (tdi_interface.tcl)
set ::tdi_reset_bypassed 1

source constraints/tdi_interface.tcl
