# the die size that the synthesised netlist would give, beside the frozen outline. cells are
# counted as the floorplan will hold them: synthesis buffers are left out (the floorplan
# removes them) and every flop counts at the area of its scan twin.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set scan_area [master_area [$db findMaster sg13g2_sdfrbpq_1]]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macros
  } elseif {[string match sg13g2_buf_* $name]} {
    continue
  } elseif {[string match sg13g2_dfrbp* $name]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
    incr cells
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
  }
}

if {$macros != 5} {
  puts "Error: expected 5 SRAM macros, found $macros"
  exit 1
}
set planned_macro_area [expr {5 * $::env(TDI_MACRO_AREA)}]

# die width W from (W - 2m)(aspect W - 2m) = area / utilization, on the site width
set margin $::env(TDI_CORE_MARGIN)
set aspect $::env(TDI_ASPECT)
set utilization [expr {$::env(TDI_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $planned_macro_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set width [expr {round($width / 0.48) * 0.48}]
set height [expr {$aspect * $width}]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]

puts [format "cells %d (flops %d), cell area %.0f um2 at scan flop size, macros %d at %.0f um2" \
  $cells $flops $cell_area $macros $planned_macro_area]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $width $height [expr {$width - 2 * $margin}] [expr {$height - 2 * $margin}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
set frozen_width [expr {$die_ux - $die_lx}]
set frozen_height [expr {$die_uy - $die_ly}]
set frozen_core [expr {($frozen_width - 2 * $margin) * ($frozen_height - 2 * $margin)}]
puts [format "frozen outline %.2f x %.2f um, utilization %.2f%%; the netlist alone would give %.2f x %.2f um" \
  $frozen_width $frozen_height [expr {100.0 * ($cell_area + $macro_area) / $frozen_core}] $width $height]
