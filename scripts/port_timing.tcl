# openroad -no_init -no_splash -exit scripts/port_timing.tcl
# with CORNER (slow, typ, fast), MODE, ODB, SPEF, SDC and OUT (a .tsv) in the environment

set corner $::env(CORNER)
set std_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$std_suffix.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(ODB)

# the sign-off SPEF divides names by '|', since the flat names hold '/'
proc read_parasitics {path} {
  set file [open $path]
  set divider ""
  while {[gets $file line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $file
  if {$divider eq ""} { error "$path has no *DIVIDER line" }
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /
}

# parasitics before the constraints, so that a mode file measures the mean clock arrival on
# the extracted tree, and again after them, because a load set later is timed wrongly until
# the parasitics are read again
read_parasitics $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $::env(SPEF)

set report [open $::env(OUT) w]
puts $report "item\tfigure\tns"
# the worst over every path group: a port bounded by set_max_delay has a group of its own
proc slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} { return none }
  set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  return [format %.4f $worst]
}

puts $report "block\tsetup\t[slack -path_delay max]"
puts $report "block\thold\t[slack -path_delay min]"

# input to first register
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  puts $report "$name\tsetup\t[slack -from $port -path_delay max]"
  puts $report "$name\thold\t[slack -from $port -path_delay min]"
}

# last register to output
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $report "$name\tsetup\t[slack -to $port -path_delay max]"
  puts $report "$name\thold\t[slack -to $port -path_delay min]"
}

# clock insertion at every register and macro clock pin
set sinks 0
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  puts $report "[get_full_name $pin]\tinsertion_max\t[format %.4f $late]"
  puts $report "[get_full_name $pin]\tinsertion_min\t[format %.4f $early]"
  incr sinks
}
close $report
if {$sinks == 0} { error "no register clock pin found" }
puts "port timing at $corner with [file tail $::env(SPEF)] and [file tail $::env(SDC)]: $sinks clock pins, written to $::env(OUT)"
