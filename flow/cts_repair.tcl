# port budgets count from the registers' mean clock arrival, so the SDC is read again on the built tree
set ::clock_tree_built 1
source $::env(TDI_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sram clocks
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set advance 0.3
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $advance}]

proc arrival {pin_name} {
  # late arrival at the slow corner, brought back to midway between early and late (5% OCV)
  expr {[get_property [get_pins $pin_name] arrival_max_rise] / 1.05}
}

proc sram_clock_pin {inst} {
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  return [list $x $y]
}

# ungated tree nets that drive only buffers and can take one more load
set candidates {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set buffers 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr buffers
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} { lappend queue $next }
    }
  }
  if {$buffers > 0 && $buffers == [llength $loads] && [llength $loads] < 8} {
    set first [[lindex $loads 0] getInst]
    lassign [$first getLocation] x y
    lappend candidates [list $net [arrival "[$first getName]/A"] $x $y]
  }
}
puts [format "sram clocks: %d candidate tree nets, registers at %.3f ns mean, target %.3f ns" \
  [llength $candidates] $register_mean $target]

set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  lassign [sram_clock_pin $inst] pin_x pin_y
  set box [$inst getBBox]
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    set buffer_y [expr {[$box yMin] - 10000}]
  } else {
    set buffer_y [expr {[$box yMax] + 7000}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  [$inst findITerm A_CLK] connect $clock_net
  [$inst findITerm A_BIST_CLK] connect $clock_net

  # the buffer and its wire add 0.1 to 0.5 ns, so try the nearest nets in that window
  set window {}
  foreach entry $candidates {
    lassign $entry net time x y
    if {$time < $target - 0.6 || $time > $target - 0.05} continue
    lappend window [list $net [expr {abs($x - $pin_x) + abs($y - $buffer_y)}]]
  }
  set window [lrange [lsort -integer -index 1 $window] 0 7]
  set best ""
  foreach entry $window {
    set net [lindex $entry 0]
    if {[llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]] >= 8} continue
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([arrival "[$inst getName]/A_CLK"] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} { set best [list $net $error] }
  }
  if {$best eq ""} { utl::error FLW 932 "no tree net near [$inst getName] arrives in time" }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 0]
  estimate_parasitics -placement
  set sram_arrival [arrival "[$inst getName]/A_CLK"]
  puts [format "sram clocks: %s from %s at %.3f ns, %.3f ns ahead of the registers" [$inst getName] \
    [[lindex $best 0] getName] $sram_arrival [expr {$register_mean - $sram_arrival}]]
  incr index
}

# the tree builder can leave an H-tree root with more than 8 loads (16 on u_bist/request_clock).
# such a net gets one more level: its loads in groups of up to 8 by position, each behind a
# copy of the driver at the group's centre.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= 8 || $driver eq ""} continue
  set driver_master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$driver_master getName]]} continue
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set groups [expr {int(ceil([llength $placed] / 8.0))}]
  set size [expr {int(ceil([llength $placed] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_split_$group"
    set buffer [odb::dbInst_create $block $driver_master ${name}_buffer]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
    }
  }
  puts "clock fanout: [$net getName] had [llength $loads] loads, now $groups buffers"
  incr split
}
puts "clock fanout: $split nets split"

# a register that the tree builder hung on an upper tree net, far from that net's driver,
# sits at the end of a trunk that can cross the macros (198 ps of slew at typical in run 12).
# it gets a leaf buffer of its own, a copy of the net's leaf buffers, beside it. clock gates
# stay, since a buffer ahead of one would move its whole branch.
set reach [expr {round(150.0 * [$block getDbUnitsPerMicron])}]
set lifted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set leaf_master ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      set leaf_master $master
    } elseif {[$iterm isInputSignal] && ![$master isBlock] && ![string match *gcp* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || $leaf_master eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_lift_$lifted"
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $iterm disconnect
    $iterm connect $branch
    puts "clock sinks: [[$iterm getInst] getName] moved from [$net getName] to a leaf buffer of its own"
    incr lifted
  }
}
puts "clock sinks: $lifted lifted off upper tree nets"
global_connect

# setup and hold at both corners, then legalise the new cells
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
