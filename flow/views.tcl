set corner $::env(TDI_CORNER)
set views $::env(TDI_VIEWS)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C 1.12}
  typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C 1.0}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C 0.88}
}
lassign [dict get $libraries $corner] cell_lib sram_corner rc_scale

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(SRAM_NAME)_$sram_corner.lib
read_db $::env(TDI_RESULTS)/6_final.odb

# parasitics from the kit's extraction rules, which are nominal. the slow and fast views take
# the capacitance 12% above and below, as sign-off does for its max and min RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -cc_factor $rc_scale -gndc_factor $rc_scale
write_spef $views/tdi_$corner.spef
read_spef $views/tdi_$corner.spef

# functional mode without the port drivers, because write_timing_model would count the
# clock driver into every arc
set ::clock_tree_built 1
set ::tdi_ideal_drivers 1
cd $::env(TDI_ROOT)
source constraints/tdi_func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# the mode's on-chip-variation derate is the integrator's to apply at the top, on the view as
# on every other cell. write_timing_model would otherwise fold part of it into the arcs: with
# it, the slow view read the outputs 50 to 68 ps later than the routed block.
unset_timing_derate
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name tdi_$corner -cell_name tdi $views/tdi_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tdi.lef
}
