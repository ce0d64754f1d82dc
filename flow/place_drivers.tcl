set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# output stage: the port buffer of every output becomes the block's named driver, placed
# beside its pin, so that the Liberty views and the abutment see the same cell on every output.
# neither these nor the SRAM input buffers below are marked do-not-touch: repair_design stops
# (RSZ-3006) when a net it must buffer ends on such a cell.
set port_master [[ord::get_db] findMaster $::env(TDI_PORT_DRIVER)]
set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [llength [$net getITerms]] != 1} {
    utl::error FLW 940 "output [$bterm getName] has no port buffer of its own"
  }
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    utl::error FLW 941 "output [$bterm getName] is driven by [[$inst getMaster] getName], not a port buffer"
  }
  $inst swapMaster $port_master
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $port_width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $port_height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $port_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $port_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ports
}
puts "output stage: $ports ports driven by $::env(TDI_PORT_DRIVER)"

# sram inputs: a pin on a net that reaches far gets a buffer beside it, in the channel row
# after the capture flops. the flow's estimate reads the nets into the SRAMs a quarter
# lighter than extraction on the median, and the SRAM's slew limit is tight, so the long leg ends on a
# standard-cell input and the SRAM pin sees only a few microns of wire.
set buffer_master [[ord::get_db] findMaster $::env(TDI_SRAM_INPUT_BUFFER)]
set buffer_width [$buffer_master getWidth]
set far [expr {round($::env(TDI_SRAM_NET_REACH) * $dbu)}]
lassign $::env(TDI_MACRO_HALO) halo_x halo_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_NAME)} continue
  set box [$sram getBBox]
  set buffered 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set driver_master [[$driver getInst] getMaster]
    if {[string match sg13g2_tie* [$driver_master getName]] || [$driver_master isBlock]} continue

    # the pin is buffered when any other pin of its net lies far away, because repair can
    # hang a near pin on the same long wire as the far ones
    lassign [pin_xy $iterm] pin_x pin_y
    set span 0
    foreach other [$net getITerms] {
      lassign [pin_xy $other] other_x other_y
      set span [expr {max($span, abs($pin_x - $other_x) + abs($pin_y - $other_y))}]
    }
    # a pin that a weak gate drives straight is buffered too. the test-mode gates beside
    # the macros are such gates, and their output slew follows the slew of their own
    # inputs, which come from far (run 14: 0.57 ns at A_BIST_EN, against the 0.5952 ns limit)
    set weak [expr {[string match *_1 [$driver_master getName]] &&
      ![string match sg13g2_buf_* [$driver_master getName]] &&
      ![string match sg13g2_sdf* [$driver_master getName]]}]
    if {$span <= $far && !$weak} continue

    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
      set y [expr {[$box yMin] - round(($halo_y + 0.5) * $dbu) - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + round(($halo_y + 0.5) * $dbu) + $row_height}]
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_input_buffer_$index"]
    set branch [odb::dbNet_create $block "sram_input_$index"]
    $branch setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $iterm disconnect
    $iterm connect $branch
    $buffer setLocation [expr {$pin_x - $buffer_width / 2}] $y
    $buffer setPlacementStatus PLACED
    incr index
    incr buffered
  }
  puts "sram inputs: [$sram getName] $buffered pins buffered"
}
global_connect
puts "sram inputs: $index buffers of $::env(TDI_SRAM_INPUT_BUFFER) beside pins of far-reaching nets"
