# antennas after the detailed route. every free site holds a decoupling or fill cell by then,
# so the cells beside the gates of a violating net come out first, to give its diodes room.
# the fill step closes the gaps that are left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round(10 * $dbu)}]
set reach_y [expr {round(4 * $dbu)}]
set route_args [expr {[info exists ::tdi_route_args] ? $::tdi_route_args : $::all_args}]

set rounds 0
while {[check_antennas] && $rounds < 3} {
  set areas {}
  set violating 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![ant::check_net_violation [$net getName]]} continue
    incr violating
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend areas [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
  }
  set freed 0
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr freed
        break
      }
    }
  }
  puts "antennas after the route: $violating nets, $freed decoupling and fill cells taken out beside their gates"
  repair_antennas
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
