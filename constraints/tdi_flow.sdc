create_clock -name clk -period 8.510 [get_ports clk]

# the implementation flow reads this file in place of the mode files. scan_en_i and
# test_mode_i stay free, so shift paths get hold repair along with the functional ones.

# rst_ni keeps the function mode's bound on both of its paths here: into the synchroniser and,
# while test_mode_i is free, through its bypass. The flow makes no repair on either; shift mode's
# recovery and removal checks at every register are judged at sign-off in shift mode.
set ::tdi_reset_bypassed 0

source constraints/tdi_interface.tcl

# test_mode_i is static while the block runs and every sign-off mode holds it by case
# analysis. its own transitions into the reset bypass are not timed, and the paths
# that it selects stay timed from rst_ni.
set_false_path -from [get_ports test_mode_i]

# the scan_en feedthrough is a plain buffer between two port budgets of 5.26 ns, which no
# path can meet. each sign-off mode holds scan_en_i constant, so the flow leaves out only
# this port-to-port path and still times the shift enables.
set_false_path -from [get_ports scan_en_i] -to [get_ports scan_en_o]

# scan_out_o leaves through a lockup latch that opens on the falling edge, so it is valid
# half a shift period late. only the 20 ns shift mode can meet its setup budget, and
# sign-off times it there. hold stays timed.
set_false_path -setup -to [get_ports scan_out_o*]
