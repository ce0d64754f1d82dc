set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

set std_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
# the cells' Liberty of the flow's platform, which the flow, the views and sign-off read. the
# kit's own copy is a later revision and reads some arcs about 15 ps apart.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$std_suffix.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(ODB)

# the mode's loads must be set before the parasitics are read, or they are timed wrongly
read_sdc constraints/tdi_$::env(MODE).sdc
set_propagated_clock [all_clocks]

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  puts "note: parasitics estimated from placement, not extracted"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} elseif {$routed == 0} {
  error "$::env(ODB) has no routed nets to extract"
} else {
  # the rules are nominal. slow and fast take them 12% above and below, as the hand-off views do.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -res_factor $rc_scale -cc_factor $rc_scale -gndc_factor $rc_scale
  write_spef $out/$corner.spef
  read_spef $out/$corner.spef
}
