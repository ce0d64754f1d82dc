# ECO on the routed database, to be run by the flow's detailed route as POST_DETAIL_ROUTE_TCL,
# in the same session as the route, in two parts. It is not run at present: in run 11 the
# router's runs in the same session left thousands of minimum-area violations (flow/config.mk).
#
# 1. A buffer ahead of every SRAM input whose slew at the slow corner comes near the SRAM's
# limit. The flow's repair works on estimated parasitics. On run 03's extracted layout, nets
# from the logic south of deint2 to the SRAMs above it read up to 0.75 ns at the slow corner,
# where the SRAM's Liberty allows 0.5952 ns on every input pin. This step extracts the routed
# block as the views do (the kit's extraction rules, capacitance 12% up for the slow corner),
# picks each SRAM input over TDI_ECO_SLEW_SHARE of that limit, and puts a buffer beside the
# SRAM pins of its net: the far pins, or all of them when none is far.
#
# 2. Every output port driven by a sg13g2_buf_1 gets a sg13g2_buf_4 after it. The Liberty views model
# each output as its driver's delay at the net's whole capacitance, which reads later than
# the routed block the weaker the driver is. On run 03's database the slow view read
# rs_byte_o[7] and bist_dout_o[9] 87 and 97 ps later than the block with sg13g2_buf_1 (the
# specification allows 50), and 26 and 28 ps later with sg13g2_buf_4. The sg13g2_buf_2
# drivers of cfg_*_o read within 22 ps and stay.
#
# Only the new cells are legalised, the changed nets are routed again globally
# and then in detail. The detailed router keeps its state within the session, so its second
# run starts from the routed block. A new session cannot do that here: the router fails to
# read back its own wires where they end on a pin with an explicit extension (DRT-1010, on
# the port and SRAM pins), and routing every net again from its guides lost 0.40 ns of setup
# slack on run 03's database. The second run also changes wires beside the decoder's worst
# path: a net of it grew from 0.134 to 0.166 pF, and the worst setup slack fell from +0.12
# to -0.37 ns, both with the port drivers resized in place (run 08) and with a buffer after
# each (run 11). Hence the round of timing repair below.
#
# If the second route leaves a setup or hold miss, one round of timing repair on the
# extracted parasitics follows, with a third route of the changed nets.
#
# The routed database before the ECO is kept as 5_2_route_pre_eco.odb; the flow writes the
# result as 5_2_route.odb. The slews and the slack before and after are in the route's log,
# on lines that begin with "eco".

orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
source $::env(TDI_ROOT)/flow/fastroute.tcl
source $::env(TDI_ROOT)/flow/grt_layers.tcl

set ::eco_limit 0.5952
set ::eco_share $::env(TDI_ECO_SLEW_SHARE)
set ::eco_far_um 100.0
set ::eco_buffer sg13g2_buf_4
set ::eco_port_driver sg13g2_buf_4
set ::eco_weak_drivers {sg13g2_buf_1}
set ::eco_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

define_process_corner -ext_model_index 0 X

# extraction as for the views: capacitance 12% up for the slow corner and down for the fast
proc eco_extract { tag } {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/5_2_eco_${tag}_$corner.spef
    extract_parasitics -ext_model_file $::eco_rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

# SRAM input pins and their slews, the worst over both corners (the slow one)
proc eco_sram_slews { } {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      lappend result [list [get_full_name $pin] $slew $iterm]
    }
  }
  return [lsort -real -decreasing -index 1 $result]
}

proc eco_report { tag pins } {
  set over 0
  foreach entry $pins {
    lassign $entry name slew
    if {$slew > $::eco_limit * $::eco_share} {
      puts [format "eco %s: %-45s %.4f ns" $tag $name $slew]
      incr over
    }
  }
  puts "eco $tag: $over SRAM inputs over [format %.4f [expr {$::eco_limit * $::eco_share}]] ns"
  return $over
}

proc eco_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

eco_extract before
set before [eco_sram_slews]
eco_report before $before
report_worst_slack -max
report_worst_slack -min

# the nets to buffer, each with its SRAM pins over the share
set nets {}
foreach entry $before {
  lassign $entry name slew iterm
  if {$slew <= $::eco_limit * $::eco_share} continue
  set net [$iterm getNet]
  if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}

# every placed cell stays where it is; only the new cells are legalised
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
set index 0
set touched {}
foreach net $nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq ""} {
    puts "eco: net [$net getName] has no cell driver, left alone"
    continue
  }
  lassign [eco_xy $driver] dx dy
  set far {}
  foreach load $loads {
    lassign [eco_xy $load] lx ly
    if {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu) > $::eco_far_um} { lappend far $load }
  }
  if {[llength $far] == 0} { set far $loads }
  set sx 0
  set sy 0
  set names {}
  foreach load $far {
    lassign [eco_xy $load] lx ly
    incr sx $lx
    incr sy $ly
    lappend names [[$load getInst] getName]/[[$load getMTerm] getName]
  }
  set x [expr {double($sx) / [llength $far] / $dbu}]
  set y [expr {double($sy) / [llength $far] / $dbu}]
  set buffer_name eco_slew_$index
  set net_name eco_slew_net_$index
  incr index
  puts [format "eco: %s, driver %s, %d of %d loads to %s at (%.1f, %.1f)" [$net getName] \
    [[$driver getInst] getName] [llength $far] [llength $loads] $buffer_name $x $y]
  insert_buffer -net [$net getName] -load_pins $names -buffer_cell $::eco_buffer \
    -location [list $x $y] -buffer_name $buffer_name -net_name $net_name
  lappend touched [$net getName] $net_name
}

# the output ports that a sg13g2_buf_1 drives: a sg13g2_buf_4 after it, beside it. The
# sg13g2_buf_1 stays where it is, so its input net, which can run 1,100 um from a
# pass-through flop, keeps its wires.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::eco_weak_drivers $master] < 0} continue
  lassign [eco_xy $driver] x y
  set net_before [$net getName]
  set buffer_name eco_port_$port_buffers
  set net_name eco_port_net_$port_buffers
  incr port_buffers
  puts "eco: [$bterm getName] driver [$inst getName] $master, $::eco_port_driver $buffer_name after it"
  insert_buffer -net $net_before -buffer_cell $::eco_port_driver \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $buffer_name -net_name $net_name
  lappend touched $net_before $net_name
}
puts "eco: $index buffers at SRAM inputs, $port_buffers at output ports"

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route of what changed, with the flow's own arguments from its route in this
# session, antenna repair (the stage's diodes are not always enough for a rerouted net),
# then extraction and the report
proc eco_route { tag } {
  detailed_route {*}$::all_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$::all_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_${tag}_antennas.log
  if {![design_is_routed]} { error "eco: the design has unrouted nets ($tag)" }
  eco_extract $tag
  eco_report $tag [eco_sram_slews]
  report_worst_slack -max
  report_worst_slack -min
}

eco_route after

# where the second route left a setup or hold miss on the extracted block, one round of
# timing repair on the extracted parasitics, with only the changed cells legalised and
# their nets routed again
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < 0 || $hold_slack < 0} {
  puts [format "eco: setup %.3f ns, hold %.3f ns, so timing is repaired" [expr {$setup_slack * 1e9}] \
    [expr {$hold_slack * 1e9}]]
  set masters {}
  set held {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.02 -skip_pin_swap
  set changed {}
  set repaired_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    $inst setPlacementStatus PLACED
    lappend changed $name
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend repaired_nets [[$iterm getNet] getName]
      }
    }
  }
  puts "eco: timing repair changed [llength $changed] cells"
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach name [lsort -unique $repaired_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
  eco_route repaired
}
