set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the detailed placer takes a partial blockage for a hard one and would evict every cell from
# the channels, so the channel caps go once global placement has used them
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "channel caps released: $released"

# capture flops beside their A_DOUT pins, in the first row of the channel. global placement
# left some of them 300 um away, past the channel mouth, where the read data broke the
# macro's 0.06 pF output limit.
lassign $::env(TDI_MACRO_HALO) halo_x halo_y
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      set row_height [[$flop getMaster] getHeight]
      if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
        set y [expr {[$box yMin] - round(($halo_y + 0.5) * $dbu) - $row_height}]
      } else {
        set y [expr {[$box yMax] + round(($halo_y + 0.5) * $dbu)}]
      }
      $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "capture flops placed beside their pins: $moved"

source $::env(TDI_ROOT)/flow/place_drivers.tcl
source $::env(TDI_ROOT)/flow/spare_cells.tcl
source $::env(TDI_ROOT)/flow/reset_tree.tcl
