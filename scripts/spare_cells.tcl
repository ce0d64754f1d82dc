# openroad -no_init -no_splash -exit scripts/spare_cells.tcl
# with ODB and optionally REACH (um, default 100) in the environment

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(REACH)] ? $::env(REACH) : 100.0}]

# clusters by their index, each at the centre of its cells
set clusters {}
set counts {}
set held 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} { dict incr counts $master }
  if {[$inst isDoNotTouch]} { incr held }
  set box [$inst getBBox]
  dict lappend clusters $index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centers {}
dict for {index points} $clusters {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  lappend centers [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
if {[llength $centers] == 0} { error "no spare cells (spare_*) in $::env(ODB)" }

# distance from every logic cell to the nearest cluster centre
set logic 0
set worst 0.0
set worst_name ""
set groups {u_cfg/* "configuration handler" u_deint/rs_*_o* "east output registers"}
set group_worst {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match spare_* $name]} continue
  if {[string match DECAP_* $name] || [string match FILLER_* $name]} continue
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach center $centers {
    set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
  }
  set nearest [expr {$nearest / double($dbu)}]
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
  foreach {pattern label} $groups {
    if {[string match $pattern $name]} {
      if {![dict exists $group_worst $label] || $nearest > [dict get $group_worst $label]} {
        dict set group_worst $label $nearest
      }
    }
  }
}

set total 0
dict for {master count} $counts { if {$master ne "sg13g2_antennanp"} { incr total $count } }
puts [format "spares: %d clusters, %d gates (%.2f%% of %d logic cells), %d do-not-touch" \
  [llength $centers] $total [expr {100.0 * $total / $logic}] $logic $held]
dict for {master count} $counts { puts "  $master $count" }
puts [format "spares: worst logic cell %.1f um from a cluster centre (%s)" $worst $worst_name]
foreach {pattern label} $groups {
  if {![dict exists $group_worst $label]} { error "no cell matches $pattern ($label)" }
  puts [format "spares: %s within %.1f um" $label [dict get $group_worst $label]]
}

if {$worst > $reach} {
  puts [format "FAIL: %s is %.1f um from the nearest spare cluster, over %.1f um" $worst_name $worst $reach]
  exit 1
}
puts "spare-cells PASS"
