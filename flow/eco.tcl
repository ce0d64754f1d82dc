source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(TDI_ECO_BASE)
read_db {*}[hier_options] $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit 0.5952
set slew_share $::env(TDI_ECO_SLEW_SHARE)
set far_um 100.0
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X

# extraction as for the views, capacitance 12% up at slow and 12% down at fast. adjust_rc
# scales by the ratio to the factor it applied last, and a new extraction does not reset
# that factor, so it is set back to 1 after each corner.
proc write_parasitics { tag } {
  extract_parasitics -ext_model_file $::rules
  foreach {corner scale} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/6_eco_${tag}_$corner.spef
    adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  }
}

proc read_parasitics { tag } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_${tag}_$corner.spef
  }
}

# extraction encodes every wire again and drops the router's minimum-area patches, and the
# router then reads some turns as diagonals (DRT-1010). the block is therefore extracted in
# a session of its own before the edits, and again only once the result is written.
if {$::env(TDI_ECO_STEP) eq "extract"} {
  write_parasitics before
  exit
}

# SRAM inputs over the share of the limit, worst first, with the slow corner's slew
proc sram_inputs_over { tag } {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $::slew_limit * $::slew_share} {
        lappend over [list [get_full_name $pin] $slew $iterm]
      }
    }
  }
  set over [lsort -real -decreasing -index 1 $over]
  foreach entry $over {
    puts [format "eco %s: %-45s %.4f ns" $tag [lindex $entry 0] [lindex $entry 1]]
  }
  set threshold [expr {$::slew_limit * $::slew_share}]
  puts [format "eco %s: %d SRAM inputs over %.4f ns" $tag [llength $over] $threshold]
  return $over
}

proc report_slack { tag } {
  puts [format "eco %s: setup %.3f ns at slow, hold %.3f ns at fast" $tag \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}

proc center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# before
read_parasitics before
set over [sram_inputs_over before]
report_slack before

set slew_nets {}
foreach entry $over {
  set net [[lindex $entry 2] getNet]
  if {[lsearch -exact $slew_nets $net] < 0} { lappend slew_nets $net }
}

set weak_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set source [driver $net]
  if {$source ne "" && [[[$source getInst] getMaster] getName] eq "sg13g2_buf_1"} {
    lappend weak_ports $bterm
  }
}
# drivers over a share of their capacitance limit at slow. a route across the macro column can
# run to 1.8 times the placement estimate (run 19: 293 fF against 163 on the BIST enable of
# surv0), past what the repair before the route allowed for, so such a driver takes the next
# size of its cell
set limits {}
set file [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cell ""
set pin ""
foreach line [split [read $file] \n] {
  if {[regexp {^  cell \((\S+)\)} $line -> cell]} continue
  if {[regexp {^    pin \((\S+)\)} $line -> pin]} continue
  if {[regexp {max_capacitance : ([\d.]+)} $line -> value]} { dict set limits $cell/$pin $value }
}
close $file
if {[dict size $limits] == 0} { error "eco: no capacitance limits read" }
set heavy {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set port [[$iterm getMTerm] getName]
    if {![dict exists $limits $master/$port]} continue
    set load [expr {[[get_nets -of_objects [get_pins [$inst getName]/$port]] capacitance [sta::find_scene slow] max] * 1e12}]
    set limit [dict get $limits $master/$port]
    if {$load <= $limit * $::env(TDI_ECO_CAP_SHARE)} continue
    regexp {^(.*_)(\d+)$} $master -> family strength
    set bigger ""
    foreach factor {2 4 8} {
      set candidate [[ord::get_db] findMaster $family[expr {$strength * $factor}]]
      if {$candidate ne "NULL"} {
        set bigger $candidate
        break
      }
    }
    puts [format "eco before: %s/%s drives %.1f fF, limit %.1f fF, %s" [$inst getName] $port \
      [expr {$load * 1000}] [expr {$limit * 1000}] [expr {$bigger eq "" ? "no larger cell" : [$bigger getName]}]]
    if {$bigger ne ""} { lappend heavy [list $inst $bigger] }
  }
}

puts "eco: [llength $slew_nets] SRAM input nets to buffer,\
  [llength $weak_ports] output ports driven by sg13g2_buf_1, [llength $heavy] drivers to upsize"

# the variant then carries the base layout unchanged
if {[llength $slew_nets] == 0 && [llength $weak_ports] == 0 && [llength $heavy] == 0} {
  puts "eco: nothing to do"
  file copy -force $base/6_final.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
  exit
}

# every free site holds a decoupling or fill cell, so each edit takes out only those around
# it; fill closes the gaps after the route
proc free_sites { x y {reach_x_um 10} {reach_y_um 4} } {
  set block [ord::get_db_block]
  set reach_x [expr {round($reach_x_um * [$block getDbUnitsPerMicron])}]
  set reach_y [expr {round($reach_y_um * [$block getDbUnitsPerMicron])}]
  set freed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x &&
        [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
      odb::dbInst_destroy $inst
      incr freed
    }
  }
  return $freed
}

source $::env(TDI_ROOT)/flow/fastroute.tcl
source $::env(TDI_ROOT)/flow/grt_layers.tcl
global_route -start_incremental

# spacer cells are locked too, but not listed, since the edits take some of them out
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    if {![[$inst getMaster] isFiller]} { lappend held $inst }
  }
}

# a buffer at the centre of the net's SRAM pins that lie far from its driver, or of all of them
set touched {}
set index 0
foreach net $slew_nets {
  set source [driver $net]
  if {$source eq ""} {
    puts "eco: net [$net getName] has no cell driver, left alone"
    continue
  }
  lassign [center $source] driver_x driver_y
  set loads {}
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $source} continue
    lappend loads $iterm
    lassign [center $iterm] x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $far_um} { lappend far $iterm }
  }
  if {[llength $far] == 0} { set far $loads }
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $far {
    lassign [center $iterm] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set x [expr {double($sum_x) / [llength $far] / $dbu}]
  set y [expr {double($sum_y) / [llength $far] / $dbu}]
  puts [format "eco: %s, driver %s, %d of %d loads to eco_slew_%d at (%.1f, %.1f)" [$net getName] \
    [[$source getInst] getName] [llength $far] [llength $loads] $index $x $y]
  free_sites [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  lappend touched [$net getName] eco_slew_net_$index
  incr index
}

# a sg13g2_buf_4 after each sg13g2_buf_1 that drives an output port, beside it
set port_index 0
foreach bterm $weak_ports {
  set net [$bterm getNet]
  set net_name [$net getName]
  lassign [center [driver $net]] x y
  puts "eco: [$bterm getName] driver [[[driver $net] getInst] getName], eco_port_$port_index after it"
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  free_sites $x $y
  insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name eco_port_$port_index -net_name eco_port_net_$port_index
  lappend touched $net_name eco_port_net_$port_index
  incr port_index
}

# the larger cell in place, with the nets on its pins routed again. its neighbours are
# locked, so the spacer cells of two rows either side come out, to leave the placer a gap
# the larger cell fits
foreach entry $heavy {
  lassign $entry inst bigger
  lassign [$inst getLocation] x y
  puts "eco: [$inst getName] [[$inst getMaster] getName] to [$bigger getName],\
    [free_sites $x $y 20 8] spacer cells taken out beside it"
  $inst swapMaster $bigger
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
  }
}
puts "eco: $index buffers at SRAM inputs, $port_index at output ports, [llength $heavy] drivers upsized"

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# the router's reading of a wire (drt io::Parser::updateNetRouting). it looks ahead for
# a turn only at a plain point, so a turn into a point with an explicit extension joins
# the two legs into one diagonal segment, which stops the route with DRT-1010.
set decoder [odb::dbWireDecoder]
proc diagonal_segment { wire } {
  set decoder $::decoder
  $decoder begin $wire
  set op [$decoder next]
  set turn 0
  set end {}
  set next_point {}
  while {$op != $::odb::dbWireDecoder_END_DECODE} {
    if {$turn} { set begin $end } else { set begin {} }
    set end {}
    set turn 0
    while 1 {
      if {$op == $::odb::dbWireDecoder_POINT} {
        if {$begin eq {}} { set begin [$decoder getPoint] } else { set end [$decoder getPoint] }
      } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
        if {$begin eq {}} { set begin $point } else { set end $point }
      } elseif {($op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA) && $begin eq {}} {
        set begin $next_point
      }
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_POINT && $end ne {}} {
        set x [lindex [$decoder getPoint] 0]
        set turn [expr {([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == $x)}]
      }
      if {$op <= $::odb::dbWireDecoder_VWIRE || $op == $::odb::dbWireDecoder_VIA
          || $op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_END_DECODE || $turn} {
        set next_point [expr {$end ne {} ? $end : $begin}]
        break
      }
    }
    if {$end ne {} && [lindex $begin 0] != [lindex $end 0] && [lindex $begin 1] != [lindex $end 1]} {
      return [list $begin $end]
    }
  }
  return {}
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set segment [diagonal_segment [$net getWire]]
  if {$segment ne {}} {
    puts "eco: [$net getName] reads as a diagonal from ($segment), wires taken off"
    lappend touched [$net getName]
  }
}

proc unroute { names } {
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

unroute $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# a net that the router cannot read (DRT-1010) or whose pin has no access point left
# (DRT-1231) stops the route. such nets lose their wires too, and the route starts again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
set attempts 1
while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  set stuck {}
  foreach line [split $route_log \n] {
    if {[regexp {DRT-1010\].* on net (\S+)} $line -> name]} { lappend stuck $name }
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      if {[string match PIN/* $pin]} {
        lappend stuck [[[$block findBTerm [string range $pin 4 end]] getNet] getName]
      } else {
        lappend stuck [[[$block findITerm $pin] getNet] getName]
      }
    }
  }
  if {[llength $stuck] == 0 || $attempts == 3} {
    error "eco: detailed route stopped ($message), attempt $attempts"
  }
  puts "eco: route attempt $attempts stopped on [join [lsort -unique $stuck] {, }], their wires taken off"
  global_route -start_incremental
  unroute $stuck
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$attempts.rpt
  incr attempts
}

# rerouted nets can break the antenna rule again
set ::tdi_route_args $route_args
source $::env(TDI_ROOT)/flow/antenna_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

# after
write_parasitics after
read_parasitics after
sram_inputs_over after
report_slack after
