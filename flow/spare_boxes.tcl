# spare clusters as boxes 10 um larger all round, for the layout picture
read_db $::env(TDI_ODB)
set block [ord::get_db_block]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  if {[dict exists $clusters $index]} {
    lassign [dict get $clusters $index] x0 y0 x1 y1
    dict set clusters $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $clusters] == 0} { error "no spare cells in $::env(TDI_ODB)" }
set out [open $::env(TDI_BOXES) w]
dict for {index corners} $clusters {
  lassign $corners x0 y0 x1 y1
  puts $out "spare [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]"
}
close $out
