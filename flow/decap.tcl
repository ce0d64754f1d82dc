# decoupling cells in every gap of four sites or more, ahead of the router, so that it routes
# round their Metal1 (placed after the route, as fill, they broke M1.b). fill cells take the
# narrower gaps after the route.
filler_placement -prefix DECAP_ $::env(TDI_DECAP_CELLS)
global_connect

set decaps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DECAP_* [$inst getName]]} { dict incr decaps [[$inst getMaster] getName] }
}
dict for {name count} $decaps { puts "decap: $name $count" }
