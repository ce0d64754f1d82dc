# sta scripts/column.tcl
# with CORNER (slow, fast), MODE (func, shift), NETLIST, SPEF and OUT (a folder) in the environment

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set copies 4
file mkdir $out

set std_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$std_suffix.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_suffix.lib
read_verilog $::env(NETLIST)

# what passes from north to south: south output, north input, width. The net from the south pins
# of each level (0 at the top) is named after the south output.
set passing {
  cfg_data_o cfg_data_i 16
  cfg_valid_o cfg_valid_i 1
  cfg_last_o cfg_last_i 1
  scan_en_o scan_en_i 1
  test_mode_o test_mode_i 1
  scan_out_o scan_in_i 8
}

# the column: copy 0 at the top takes the chip's stream, and the south pins of each copy drive
# the north pins of the one below. West and east pins stay open, so only the abutments are timed.
set top_inputs {}
set top_outputs {}
set declarations {"  input clk;" "  input rst_ni;"}
foreach {south north width} $passing {
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend top_inputs ${south}_0
  lappend top_outputs ${south}_$copies
  lappend declarations "  input $range${south}_0;" "  output $range${south}_$copies;"
  for {set level 1} {$level < $copies} {incr level} { lappend declarations "  wire $range${south}_$level;" }
}
set column [open $out/column_${corner}_$mode.v w]
puts $column "module tdi_column ([join [concat clk rst_ni $top_inputs $top_outputs] {, }]);"
puts $column [join $declarations \n]
for {set copy 0} {$copy < $copies} {incr copy} {
  set connections {".clk(clk)" ".rst_ni(rst_ni)"}
  foreach {south north width} $passing {
    lappend connections ".$north\(${south}_$copy\)" ".$south\(${south}_[expr {$copy + 1}]\)"
  }
  puts $column "  tdi u_copy$copy ([join $connections {, }]);"
}
puts $column "endmodule"
close $column
read_verilog $out/column_${corner}_$mode.v
link_design tdi_column

# each copy carries its own parasitics. A net across an abutment joins the south net of one copy
# and the north net of the next at the pins, which meet without a wire. A copy's SPEF alone
# would leave the second part out. Read with -path, a copy's SPEF also leaves its ports
# unconnected, so every net on a port of the column (clk and rst_ni on all four copies) is
# joined at the column's port in the same file.
set pairs [lmap {south north width} $passing { string cat $south = $north }]
set joined $out/abutments_${corner}_$mode.spef
set left_out $out/left_out_${corner}_$mode.tsv
puts [exec python3 [file dirname [info script]]/column_spef.py $::env(SPEF) $::env(NETLIST) $copies $joined $left_out \
  {*}$pairs clk rst_ni]

# the hand-off netlist has no antenna diodes, but the SPEF routes through their pins. Each copy
# gets them back, so that no net is cut in two at a diode pin.
set file [open $left_out]
set cells [split [string trim [read $file]] \n]
close $file
for {set copy 0} {$copy < $copies} {incr copy} {
  foreach line $cells {
    lassign [split $line \t] instance master pin net
    if {[llength [get_cells -quiet u_copy$copy/$instance]] == 0} {
      make_instance u_copy$copy/$instance $master
    }
    set found [get_nets -quiet u_copy$copy/[regsub -all {\\([^/])} $net {\1}]]
    if {[llength $found] != 1} {
      puts "column $corner $mode FAIL: no net $net in u_copy$copy for $instance/$pin"
      exit 1
    }
    connect_pin $found u_copy$copy/$instance/$pin
  }
}

for {set copy 0} {$copy < $copies} {incr copy} {
  read_spef -path u_copy$copy $::env(SPEF)
}
read_spef $joined

# a driver without parasitics fails the session
report_parasitic_annotation -report_unannotated > $out/${corner}_${mode}_annotation.rpt
set file [open $out/${corner}_${mode}_annotation.rpt]
set annotation [read $file]
close $file
# a driver whose net has no load (the open outputs of the spare gates) has no wire to
# annotate and no path, so it is counted apart
set unannotated 0
set open_outputs 0
foreach kind {unannotated {partially unannotated}} {
  if {![regexp "Found (\\d+) $kind drivers" $annotation line count]} {
    puts "column $corner $mode FAIL: no count of $kind drivers"
    exit 1
  }
  puts $line
  set listing [lindex [regexp -inline "Found \\d+ $kind drivers\\.\n((?: \\S+\n)*)" $annotation] 1]
  set pins [regexp -all -inline {\S+} $listing]
  if {[llength $pins] != $count} {
    puts "column $corner $mode FAIL: $count $kind drivers counted, [llength $pins] listed"
    exit 1
  }
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]] == 0} {
        incr open_outputs
        continue
      }
    }
    incr unannotated
  }
}
puts "$open_outputs drivers without a load left out"
if {$unannotated} {
  puts "column $corner $mode FAIL: $unannotated drivers not fully annotated, see $out/${corner}_${mode}_annotation.rpt"
  exit 1
}

# the chip's clock reaches every copy's clk pin at the same time, with the block's uncertainty
# and on-chip variation. DERATE=0 times the column as the Liberty models do, without it.
set period [dict get {func 8.51 shift 20.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set derate [expr {[info exists ::env(DERATE)] ? $::env(DERATE) : 0.05}]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set held [dict get {func 0 shift 1} $mode]
set_case_analysis $held [get_ports scan_en_o_0]
set_case_analysis $held [get_ports test_mode_o_0]
set_operating_conditions -analysis_type on_chip_variation

# worst setup and hold through each abutting pin
proc slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} { return none }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
set report [open $out/${corner}_$mode.tsv w]
puts $report "abutment\tpin\tsetup\thold"
set timed 0
set failures 0
set worst_setup 1e9
set worst_hold 1e9
for {set copy 0} {$copy < $copies - 1} {incr copy} {
  foreach {south north width} $passing {
    for {set bit 0} {$bit < $width} {incr bit} {
      set pin u_copy$copy/$south[expr {$width > 1 ? "\[$bit\]" : ""}]
      set setup [slack -through [get_pins $pin] -path_delay max]
      set hold [slack -through [get_pins $pin] -path_delay min]
      puts $report "$copy-[expr {$copy + 1}]\t[lindex [split $pin /] end]\t$setup\t$hold"
      if {$setup eq "none" && $hold eq "none"} continue
      incr timed
      foreach side {setup hold} {
        set value [set $side]
        if {$value eq "none"} continue
        if {$value < [set worst_$side]} { set worst_$side $value }
        if {$value < 0} {
          puts [format "FAIL %s %s at %s: %s slack %.4f ns" $corner $mode $pin $side $value]
          incr failures
        }
      }
    }
  }
}
close $report

puts [format "column %s %s: %d pins timed across %d abutments, worst setup %.4f ns, worst hold %.4f ns" \
  $corner $mode $timed [expr {$copies - 1}] $worst_setup $worst_hold]
report_checks -through [get_pins u_copy*/cfg_*_o*] -path_delay max -format full_clock_expanded -digits 4 > $out/${corner}_${mode}_setup.rpt
report_checks -through [get_pins u_copy*/cfg_*_o*] -path_delay min -format full_clock_expanded -digits 4 > $out/${corner}_${mode}_hold.rpt
if {$timed == 0} {
  puts "column $corner $mode FAIL: no path crosses an abutment"
  exit 1
}
if {$failures} {
  puts "column $corner $mode FAIL: $failures slacks negative"
  exit 1
}
puts "column $corner $mode PASS"
