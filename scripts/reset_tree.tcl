# openroad -no_init -no_splash -exit scripts/reset_tree.tcl
# with CORNER (slow, typ, fast), MODE (func, shift), ODB, OUT and optionally LIMIT (ns) in the environment

set mode $::env(MODE)
source [file dirname [info script]]/load_layout.tcl
set block [ord::get_db_block]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.3}]

# the root: trace a register's reset pin back through buffers to the synchroniser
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
if {$root eq ""} { error "no reset root found" }

# the tree: buffers down from the root, with the depth and fanout of each net
set buffers {}
set sinks {}
set levels 0
set fanout 0
set queue [list [list $root 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  set levels [expr {max($levels, $depth)}]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend queue [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } else {
      lappend sinks $iterm
    }
  }
  set fanout [expr {max($fanout, $loads)}]
}

# slew at every sink
set report [open $out/${corner}_$mode.tsv w]
puts $report "pin\tslew_ns"
set worst 0.0
set worst_pin ""
set registers 0
foreach iterm $sinks {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} { error "$name has no slew" }
  if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr registers }
  puts $report "$name\t$slew"
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
close $report
if {$registers < 3000} { error "$registers register reset pins found on the tree" }

# cells and their power at this corner, on the workload's activity where it is given
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(ACTIVITY)
}
set counts {}
foreach inst $buffers { dict incr counts [[$inst getMaster] getName] }
set cells [lsort [dict keys $counts]]
set names {}
foreach inst $buffers { lappend names [$inst getName] }
set leakage 0.0
set total 0.0
foreach inst [get_cells $names] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak all
  set leakage [expr {$leakage + $leak}]
  set total [expr {$total + $all}]
}
puts [format "%s %s: %d sinks (%d register resets), %d buffers in %d levels, fanout at most %d, worst slew %.3f ns at %s" \
  $corner $mode [llength $sinks] $registers [llength $buffers] $levels $fanout $worst $worst_pin]
foreach name $cells { puts "  $name [dict get $counts $name]" }
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  puts [format "  tree power %.3f uW on the workload, of which leakage %.3f uW" [expr {$total * 1e6}] [expr {$leakage * 1e6}]]
} else {
  puts [format "  tree leakage %.3f uW (no activity given, so no dynamic power)" [expr {$leakage * 1e6}]]
}

set failures 0
if {$corner eq "slow" && $worst > $limit} {
  puts [format "FAIL: reset slew %.3f ns at %s is over %.3f ns at slow" $worst $worst_pin $limit]
  incr failures
}
if {$fanout > 8} {
  puts "FAIL: a reset tree net has $fanout loads, over 8"
  incr failures
}
if {$failures} { exit 1 }
puts "reset-tree $corner $mode PASS"
