set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(TDI_SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(TDI_SPARE_REACH) * $dbu)}]
set tie_master [$db findMaster sg13g2_tielo]
set tie_loads 8

# keep-outs: macros with their halos, and the blocked gaps between them
lassign $::env(TDI_MACRO_HALO) halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::spare_free {x y} {
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}
set ::spare_keepouts $keepouts

# sites: a regular grid over the core, less the keep-outs
set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[spare_free $x $y]} { lappend sites [list $x $y] }
  }
}
set grid_sites [llength $sites]

# every logic cell within reach of a cluster. where the grid leaves a cell out (the
# channels between the macros), the cell farthest from any cluster gets one of its own.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
  lassign [$inst getLocation] x y
  lappend cells [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
set distances {}
foreach cell $cells {
  lassign $cell x y
  set nearest inf
  foreach site $sites {
    lassign $site sx sy
    set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
  }
  lappend distances $nearest
}
while 1 {
  set worst 0
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $reach && $distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst_index < 0} break
  lassign [lindex $cells $worst_index] sx sy
  lappend sites [list $sx $sy]
  set updated {}
  foreach cell $cells distance $distances {
    lassign $cell x y
    lappend updated [expr {min($distance, hypot($x - $sx, $y - $sy))}]
  }
  set distances $updated
}
set worst 0
foreach distance $distances { set worst [expr {max($worst, $distance)}] }

# scan: the spare flop goes into the chain after its nearest flop, which it then follows
set chain_links {}
set sync_first ""
set raw_reset [[$block findBTerm rst_ni] getNet]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm RESET_B] getNet] eq $raw_reset} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} { set sync_first $inst }
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || $inst eq $sync_first} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SCD" && [string match sg13g2_sdf* [[$load getMaster] getName]]) ||
        ($pin eq "D" && [string match scan_lockup_* [$load getName]])} {
      lassign [$inst getLocation] x y
      lappend chain_links [list $inst $iterm $x $y]
    }
  }
}

# the reset root: trace a flop's reset pin back through the buffers that placement added
set reset_net ""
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
    set reset_net $net
    break
  }
}
if {$reset_net eq ""} { utl::error FLW 950 "spares: no reset net found" }
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en_i] getNet]

# clusters: each gate's inputs go to the cluster's tie cells, eight to a tie, and the
# outputs stay open. the flop is clocked, reset and stitched like any other, so that an
# ECO that takes it needs no new tree branch, reset branch or chain link.
set held_nets {}
set counts {}
set cluster 0
foreach site $sites {
  lassign $site site_x site_y
  set members {}
  foreach name $::env(TDI_SPARE_CELLS) {
    if {$name eq "sg13g2_a21oi_1" && $cluster % 2} { set name sg13g2_o21ai_1 }
    set master [$db findMaster $name]
    set short [string range $name 7 end]
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$short"]
    lappend members $inst
    dict incr counts $name
  }

  set inputs {}
  set flop ""
  foreach inst $members {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $name]} {
      set flop $inst
      lappend inputs [$inst findITerm D]
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend inputs $iterm }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
    set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie_$tie_index"]
    set net [odb::dbNet_create $block "spare_${cluster}_low_$tie_index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] { $iterm connect $net }
    lappend members $tie
    lappend held_nets $net
    incr tie_index
  }

  if {$flop ne ""} {
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm SCE] connect $scan_enable
    set best ""
    set best_distance inf
    foreach link $chain_links {
      lassign $link inst iterm x y
      set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
      if {$distance < $best_distance} {
        set best $link
        set best_distance $distance
      }
    }
    lassign $best previous next_iterm
    set link_net [odb::dbNet_create $block "spare_${cluster}_scan"]
    [$flop findITerm SCD] connect [[$previous findITerm Q] getNet]
    [$flop findITerm Q] connect $link_net
    $next_iterm disconnect
    $next_iterm connect $link_net
    set position [lsearch -exact $chain_links $best]
    set chain_links [lreplace $chain_links $position $position]
    lappend chain_links [list $flop $next_iterm $site_x $site_y]
  }

  # side by side in the row under the site, from its left end; legalisation follows
  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$site_y >= [$box yMin] && $site_y < [$box yMax]} { set row_found $row }
  }
  set x [expr {$site_x - $width / 2}]
  set y $site_y
  set orient R0
  if {$row_found ne ""} {
    set site_width [[$row_found getSite] getWidth]
    lassign [$row_found getOrigin] row_x y
    set x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
    set orient [$row_found getOrient]
  }
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr cluster
}
global_connect

# do-not-touch on the gates, the ties and their nets, but not on the flops: the tree
# builder stops on a flop that it may not touch
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $held_nets { $net setDoNotTouch 1 }

set total 0
dict for {name count} $counts { if {$name ne "sg13g2_antennanp"} { incr total $count } }
puts [format "spares: %d clusters (%d on the grid), %d gates, worst cell %.1f um from a cluster" \
  $cluster $grid_sites $total [expr {$worst / double($dbu)}]]
dict for {name count} $counts { puts "spares: $name $count" }
