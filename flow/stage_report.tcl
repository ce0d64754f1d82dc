source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TDI_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$::env(TDI_PARASITICS) eq "spef"} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# clock arrivals at the slow corner, late. the SRAMs count among the registers here, so
# they are left out and listed apart.
set register_times {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_NAME)} continue
  lappend register_times [get_property $pin arrival_max_rise]
}
set sram_times {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_times [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
  }
}
set register_min [tcl::mathfunc::min {*}$register_times]
set register_max [tcl::mathfunc::max {*}$register_times]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

# output drivers by cell, to show whether repair changed the output stage
set drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { dict incr drivers [[[$iterm getInst] getMaster] getName] }
  }
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set out [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
puts $out [format "cells %d, cell area %.0f um2, utilization %.1f%% (cells and macros over the core)" \
  $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "setup: worst slack %.3f ns, total negative slack %.3f ns (slow corner)" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $out [format "hold: worst slack %.3f ns (fast corner), %.3f ns (slow corner)" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
puts $out [format "clock at the registers (slow, late): %.3f to %.3f ns, mean %.3f ns, spread %.3f ns, %d pins" \
  $register_min $register_max $register_mean [expr {$register_max - $register_min}] [llength $register_times]]
puts $out [format "clock at the SRAMs (slow, late): %s ns, ahead of the register mean %s ns" \
  [join [lmap time $sram_times {format %.3f $time}] " "] \
  [join [lmap time $sram_times {format %.3f [expr {$register_mean - $time}]}] " "]]
puts $out "output drivers: [join [lmap {name count} $drivers {format "%s %d" $name $count}] {, }]"
close $out

report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/${stage}_setup_paths.txt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${stage}_electrical.txt

exec cat $::env(REPORTS_DIR)/${stage}_summary.txt >@ stdout
