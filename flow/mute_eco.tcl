source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(TDI_MUTE_BASE)
read_db {*}[hier_options] $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set used {}

# odb keeps a bus bit's brackets escaped in a cell name
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "mute eco: no cell $name" }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "mute eco: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "mute eco: net [$net getName] has no cell driver"
}

proc loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc master { inst } { return [[$inst getMaster] getName] }

proc expect { condition message } {
  if {![uplevel 1 [list expr $condition]]} { error "mute eco: $message" }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare pin moves from its tie to a net of the patch. the tie nets are dont_touch, which
# odb enforces, so a tie net is released for the edit and held again after it. a spare in use
# is no longer dont_touch.
proc hook { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    lappend ::touched [$old getName]
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# the unused spare of a cell type nearest a point
proc spare { type x y } {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_$type [$inst getName]] || [lsearch -exact $::used $inst] >= 0} continue
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "mute eco: no spare $type left" }
  lappend ::used $best
  $best setDoNotTouch 0
  puts [format "mute eco: %s at %.1f um from (%.1f, %.1f)" [$best getName] \
    [expr {$best_distance / double($::dbu)}] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  return $best
}

# the spare's output net, named for the patch. A spare flop's output already carries its
# chain link, and keeps it.
proc output_net { inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::touched [$net getName]
    return $net
  }
  set net [new_net $name]
  $iterm connect $net
  lappend ::touched $name
  return $net
}

# the delivered byte of the output stage
set valid_flop [find_inst {u_deint/rs_valid_o$_DFF_PN0_}]
set start_flop [find_inst {u_deint/rs_seg_start_o$_DFF_PN0_}]
set valid [pin_net $valid_flop D]
set valid_gate [driver $valid]
expect {[master $valid_gate] eq "sg13g2_nor2_1"} "the valid gate is [master $valid_gate]"
set start_gate [driver [pin_net $start_flop D]]
expect {[master $start_gate] eq "sg13g2_and2_1"} "the block start gate is [master $start_gate]"
expect {[pin_net $start_gate A] eq $valid} "the block start gate does not take the valid net on A"
set mark [pin_net $start_gate B]
expect {[string match {u_deint/mark_out_q*} [[driver $mark] getName]]} "the block start gate's B is not mark_out_q"

# the valid net feeds the two flags and one buffer, which gates the new byte of each bit
set byte_buffer ""
foreach iterm [loads $valid] {
  set inst [$iterm getInst]
  if {$inst ne $valid_flop && $inst ne $start_gate} {
    expect {$byte_buffer eq "" && [master $inst] eq "sg13g2_buf_1"} "valid net load [$inst getName] unexpected"
    set byte_buffer $inst
  }
}
expect {$byte_buffer ne ""} "no byte buffer on the valid net"

# the idle net (no byte delivered) feeds the valid gate and the hold terms of the byte register
set idle [pin_net $valid_gate A]
set idle_gate [driver $idle]
expect {[master $idle_gate] eq "sg13g2_nand2_1"} "the idle gate is [master $idle_gate]"
foreach pin {A B} flop {pending_q valid_out_q} {
  expect {[string match u_deint/${flop}* [[driver [pin_net $idle_gate $pin]] getName]]} "idle gate $pin is not $flop"
}
set hold_pins {}
foreach iterm [loads $idle] {
  if {[$iterm getInst] ne $valid_gate} { lappend hold_pins $iterm }
}
expect {[llength $hold_pins] == 2} "the idle net has [llength $hold_pins] hold loads"
foreach iterm $hold_pins {
  set out [pin_net [$iterm getInst] Y]
  set reaches 0
  foreach load [loads $out] {
    if {[string match {u_deint/rs_byte_o*} [[$load getInst] getName]]} { set reaches 1 }
    foreach next [loads [pin_net [$load getInst] Y]] {
      if {[string match {u_deint/rs_byte_o*} [[$next getInst] getName]]} { set reaches 1 }
    }
  }
  expect {$reaches} "hold load [[$iterm getInst] getName] reaches no byte flop"
}

# the configuration register's write terms
set data_flop [find_inst {u_cfg/cfg_data_o[3]$_DFF_P_}]
set data_bit [pin_net $data_flop Q]
set data_to_zero [$block findNet u_cfg/data_to_zero]
set commit [$block findNet u_cfg/commit]
expect {$data_to_zero ne "NULL" && $commit ne "NULL"} "no data_to_zero or commit net"
expect {[string match *slgcp* [master [[lindex [loads $commit] 0] getInst]]]} "commit does not drive the register's clock gate"

source $::env(TDI_ROOT)/flow/fastroute.tcl
source $::env(TDI_ROOT)/flow/grt_layers.tcl
global_route -start_incremental

# held mute value and the MUTE field, beside the configuration handler
lassign [center [find_inst u_cfg/u_register_gate/u_cell]] x y
set held_flop [spare sdfrbpq_1 $x $y]
set held_mux [spare mux2_1 $x $y]
set field_flop [spare sdfrbpq_1 $x $y]
set field_mux [spare mux2_1 $x $y]
set held [output_net $held_flop Q mute_held]
set write [output_net $held_mux X mute_write]
set field [output_net $field_flop Q mute_field]
set field_next [output_net $field_mux X mute_field_next]
hook $held_mux A0 $held
hook $held_mux A1 $data_bit
hook $held_mux S $data_to_zero
hook $held_flop D $write
hook $field_mux A0 $field
hook $field_mux A1 $write
hook $field_mux S $commit
hook $field_flop D $field_next

# the mute state at the output stage
lassign [center $valid_gate] x y
set state_flop [spare sdfrbpq_1 $x $y]
set state_mux [spare mux2_1 $x $y]
set start_nand [spare nand2_1 $x $y]
set valid_inv [spare inv_1 $x $y]
set valid_nor [spare nor2_1 $x $y]
set state [output_net $state_flop Q mute_state]
set not_start [output_net $start_nand Y mute_not_start]
set muted [output_net $state_mux X mute_now]
set not_valid [output_net $valid_inv Y mute_not_valid]
set shown [output_net $valid_nor Y mute_valid]
hook $start_nand A $valid
hook $start_nand B $mark
hook $state_mux S $not_start
hook $state_mux A1 $state
hook $state_flop D $muted
hook $valid_inv A $valid
hook $valid_nor A $not_valid
hook $valid_nor B $muted

# the inverse of the shown valid from the cluster's and-or gate, its third input on the tie
set hidden_gate ""
foreach type {a21oi_1 o21ai_1} {
  if {![catch {spare $type $x $y} inst]} {
    set hidden_gate $inst
    break
  }
}
set hidden [output_net $hidden_gate Y mute_hidden]
if {[master $hidden_gate] eq "sg13g2_a21oi_1"} {
  hook $hidden_gate A1 $shown
  hook $hidden_gate A2 $shown
} else {
  hook $hidden_gate A1 $shown
  hook $hidden_gate B1 $shown
}

# the field reaches the output stage through spare buffers, no more than about 500 um apart
lassign [center $field_flop] from_x from_y
lassign [center $state_mux] to_x to_y
set span [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
set stages [expr {int(ceil($span / 500.0)) - 1}]
set source $field
for {set stage 1} {$stage <= $stages} {incr stage} {
  set bx [expr {$from_x + ($to_x - $from_x) * $stage / ($stages + 1)}]
  set by [expr {$from_y + ($to_y - $from_y) * $stage / ($stages + 1)}]
  set buffer [spare buf_2 $bx $by]
  set next [output_net $buffer X mute_field_$stage]
  hook $buffer A $source
  set source $next
}
puts [format "mute eco: MUTE field %.0f um from the output stage, %d buffers" $span $stages]
hook $state_mux A0 $source

# the flags and the byte register take the shown valid in place of the delivered one
hook $valid_flop D $shown
hook $start_gate A $shown
hook $byte_buffer A $shown
foreach iterm $hold_pins {
  hook [$iterm getInst] [[$iterm getMTerm] getName] $hidden
}

puts "mute eco: [llength $used] spares used: [join [lsort [lmap inst $used {$inst getName}]] {, }]"

proc unroute { names } {
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

unroute $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_mute.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_mute_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# a diode is a base-layer cell, so a net over the antenna rule takes the spare diode nearest
# its gates, and its wires are routed again
set rounds 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/6_mute_antennas_$rounds.log] && $rounds < 3} {
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![ant::check_net_violation [$net getName]]} continue
    set sum_x 0
    set sum_y 0
    set gates 0
    foreach iterm [loads $net] {
      lassign [center [$iterm getInst]] gx gy
      incr sum_x $gx
      incr sum_y $gy
      incr gates
    }
    set diode [spare antennanp [expr {$sum_x / $gates}] [expr {$sum_y / $gates}]]
    puts "mute eco: antenna on [$net getName], [$diode getName] taken"
    hook $diode A $net
    lappend rerouted [$net getName]
  }
  global_route -start_incremental
  unroute $rerouted
  global_route -end_incremental
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_mute_antennas.log]} {
  error "mute eco: antenna violations left after $rounds rounds"
}
if {![design_is_routed]} { error "mute eco: the design has unrouted nets" }
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
