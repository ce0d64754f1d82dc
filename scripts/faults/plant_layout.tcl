# deliberate test bug: plants one fault in a copy of a database for a [[fault]] entry of signoff/tdi.toml
# openroad -no_init -no_splash -exit scripts/faults/plant_layout.tcl with PLANT and ODB in the environment

set path $::env(ODB)
read_db $path
set block [ord::get_db_block]

switch $::env(PLANT) {
  clock-sink {
    # one flop taken off the tree and clocked straight from the clk port
    set port [$block findNet clk]
    if {$port eq "NULL"} { error "$path has no net clk" }
    foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
      set inst [$block findInst $inst]
      if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} break
    }
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $port
    set done "[$inst getName]/CLK moved onto the clk port's net"
  }
  macro-shift {
    # surv1 moved 10 um south, out of its planned gap
    set macros [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] *u_surv1/u_macro]
    if {[llength $macros] != 1} { error "[llength $macros] instances match surv1's macro" }
    set inst [$block findInst [lindex $macros 0]]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 10 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus FIRM
    set done "[$inst getName] moved 10 um south"
  }
  default { error "no plant named $::env(PLANT)" }
}

write_db $path.planted
file rename -force $path.planted $path
puts "deliberate test bug: $done"
