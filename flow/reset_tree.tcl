set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout 8
set wire_cap $::env(TDI_RESET_WIRE_CAP)
set drive_cap $::env(TDI_RESET_DRIVE_CAP)
set buffer_names {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc ::reset_input_cap {inst pin} {
  set lib_pin [get_lib_pins -quiet "*/[[$inst getMaster] getName]/$pin"]
  if {[llength $lib_pin] == 0} { return 0.005 }
  get_property [lindex $lib_pin 0] capacitance
}

# the root: the reset synchroniser's output, found by tracing a flop's reset pin back
# through the buffers that placement added
set raw_reset [[$block findBTerm rst_ni] getNet]
set root ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || $net eq $raw_reset} continue
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    set root $net
    break
  }
}
if {$root eq ""} { utl::error FLW 960 "reset tree: no root found" }

# take the old buffers out, and keep every other load as a sink
set sinks {}
set old_buffers {}
set old_nets {}
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend old_buffers $inst
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend queue $next
        lappend old_nets $next
      }
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y [reset_input_cap $inst [[$iterm getMTerm] getName]]]
    }
  }
}
foreach entry $sinks { [lindex $entry 0] disconnect }
foreach inst $old_buffers { odb::dbInst_destroy $inst }
foreach net $old_nets { odb::dbNet_destroy $net }
set removed [llength $old_buffers]

# groups of at most eight, by halving the longer side of the box at the share that
# gives each half whole groups
proc ::reset_groups {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} { return [list $items] }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set split [expr {int(round($count * double($first_groups) / $groups))}]
  concat [reset_groups [lrange $items 0 [expr {$split - 1}]] $size] \
    [reset_groups [lrange $items $split end] $size]
}

proc ::reset_legal {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4000)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] - 12000 || $x > [$box xMax] || $y < [$box yMin] - 8000 || $y > [$box yMax] + 8000} continue
    set west [expr {$x - ([$box xMin] - 12000)}]
    set south [expr {$y - ([$box yMin] - 8000)}]
    set north [expr {[$box yMax] + 8000 - $y}]
    if {$west <= $south && $west <= $north} {
      set x [expr {[$box xMin] - 12000}]
    } elseif {$south <= $north} {
      set y [expr {[$box yMin] - 8000}]
    } else {
      set y [expr {[$box yMax] + 8000}]
    }
  }
  return [list $x $y]
}

# levels from the registers up: a buffer at the centre of each group, the smallest that
# drives the group's pins and an estimate of its wire (0.6 of the star length) within
# the slew target
set level 0
set items $sinks
set buffers {}
while {[llength $items] > $fanout} {
  set next_items {}
  set index 0
  foreach group [reset_groups $items $fanout] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    set load 0.0
    set star 0
    foreach item $group {
      set load [expr {$load + [lindex $item 3]}]
      incr star [expr {abs([lindex $item 1] - $center_x) + abs([lindex $item 2] - $center_y)}]
    }
    set load [expr {$load + 0.6 * $star / double($dbu) * $wire_cap}]
    set chosen [lindex $buffer_names end]
    foreach name $buffer_names {
      set strength [lindex [split $name _] end]
      if {$load <= $strength * $drive_cap} {
        set chosen $name
        break
      }
    }
    lassign [reset_legal $center_x $center_y] x y
    set buffer [odb::dbInst_create $block [$db findMaster $chosen] "reset_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "reset_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach item $group { [lindex $item 0] connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next_items [list [$buffer findITerm A] $x $y [reset_input_cap $buffer A]]
    dict incr buffers $chosen
    incr index
  }
  puts [format "reset tree: level %d, %d buffers over %d loads" $level $index [llength $items]]
  set items $next_items
  incr level
}

# the root buffer at the centre of the top level, driven by the synchroniser
set sum_x 0
set sum_y 0
foreach item $items {
  incr sum_x [lindex $item 1]
  incr sum_y [lindex $item 2]
}
lassign [reset_legal [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]] x y
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] "reset_buffer_root"]
set net [odb::dbNet_create $block "reset_root"]
[$buffer findITerm X] connect $net
foreach item $items { [lindex $item 0] connect $net }
[$buffer findITerm A] connect $root
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
dict incr buffers sg13g2_buf_16
global_connect

puts [format "reset tree: %d sinks, %d placement buffers removed, %d levels below the root" \
  [llength $sinks] $removed $level]
dict for {name count} $buffers { puts "reset tree: $name $count" }
