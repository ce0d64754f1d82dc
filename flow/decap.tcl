# decoupling cells in every gap of four sites or more, ahead of the router, so that it routes
# round their Metal1 (placed after the route, as fill, they broke M1.b). the placer must close
# every gap it visits, so the narrower remainders take fill cells in the same pass.
filler_placement -prefix DECAP_ [concat $::env(TDI_DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
global_connect

set decaps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DECAP_* [$inst getName]]} { dict incr decaps [[$inst getMaster] getName] }
}
dict for {name count} $decaps { puts "decap pass: $name $count" }
