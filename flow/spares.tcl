# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Spread the clusters so that no logic cell lies farther than this from one, 10 um under the plan's
# 150 um for the cells that legalization and the later stages move or add. At 145 um the tree stage
# already left a cell 149.3 um from its cluster, and 140 um takes no more clusters.
set reach 140.0
source [file join [file dirname [info script]] spare_mix.tcl]

# Collect the placed logic, without macros, physical cells and ties
set logic_x {}
set logic_y {}
set logic_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  if {[regexp {^sg13g2_(tie|fill|decap|antenna)} [$master getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend logic_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend logic_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend logic_names [$inst getName]
}
set logic_count [llength $logic_names]

# Bin the logic on a 10 um grid, each bin at its cells' centroid and weighted by their count
set bins {}
foreach x $logic_x y $logic_y {
  set key [expr {int($x / 10)}],[expr {int($y / 10)}]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] sum_x sum_y weight
    dict set bins $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$weight + 1}]]
  } else {
    dict set bins $key [list $x $y 1]
  }
}
set bin_x {}
set bin_y {}
set bin_weight {}
foreach {key value} $bins {
  lassign $value sum_x sum_y weight
  lappend bin_x [expr {$sum_x / $weight}]
  lappend bin_y [expr {$sum_y / $weight}]
  lappend bin_weight $weight
}

# Add the free rows on a 20 um grid, outside the macros, the blockages and the keep-out, at a weight of
# one cell. The later repairs put buffers on long nets where global placement left no logic, and
# without these points one such buffer in the southeast corner lay 174 um from every cluster.
set core [$block getCoreArea]
set closed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend closed [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  lappend closed [$blockage getBBox]
}
set free_x {}
set free_y {}
for {set y [expr {[$core yMin] / $dbu + 10}]} {$y < [$core yMax] / $dbu} {set y [expr {$y + 20}]} {
  for {set x [expr {[$core xMin] / $dbu + 10}]} {$x < [$core xMax] / $dbu} {set x [expr {$x + 20}]} {
    set inside 0
    foreach box $closed {
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend free_x $x
      lappend free_y $y
    }
  }
}
lappend bin_x {*}$free_x
lappend bin_y {*}$free_y
lappend bin_weight {*}[lrepeat [llength $free_x] 1]
set point_x [concat $logic_x $free_x]
set point_y [concat $logic_y $free_y]

# Move a site onto the nearest of a set of points, all of them off the macros, the blockages and the keep-out
proc snap_site {x y point_x point_y} {
  set best_distance 1e18
  foreach other_x $point_x other_y $point_y {
    set distance [expr {($other_x - $x) ** 2 + ($other_y - $y) ** 2}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $other_x $other_y]
    }
  }
  return $best
}

# Lower each point's distance to its nearest site by a new site
proc cover {site nearest point_x point_y} {
  lassign $site site_x site_y
  set index 0
  foreach x $point_x y $point_y {
    set distance [expr {hypot($x - $site_x, $y - $site_y)}]
    if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
    incr index
  }
  return $nearest
}

# Add sites until every point lies within reach: each new site goes to the point nearest the centroid
# of the uncovered points within reach of the farthest one, or onto that one
proc fill_gaps {sites point_x point_y point_weight reach} {
  set nearest [lrepeat [llength $point_x] 1e18]
  foreach site $sites { set nearest [cover $site $nearest $point_x $point_y] }
  for {set added 0} {$added < 200} {incr added} {
    set farthest 0
    set index 0
    foreach distance $nearest {
      if {$distance > [lindex $nearest $farthest]} { set farthest $index }
      incr index
    }
    if {[lindex $nearest $farthest] <= $reach} break
    set far_x [lindex $point_x $farthest]
    set far_y [lindex $point_y $farthest]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach x $point_x y $point_y weight $point_weight distance $nearest {
      if {$distance > $reach && hypot($x - $far_x, $y - $far_y) <= $reach} {
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        incr count $weight
      }
    }
    set site [snap_site [expr {$sum_x / $count}] [expr {$sum_y / $count}] $point_x $point_y]
    if {hypot([lindex $site 0] - $far_x, [lindex $site 1] - $far_y) > $reach} {
      set site [list $far_x $far_y]
    }
    lappend sites $site
    set nearest [cover $site $nearest $point_x $point_y]
  }
  return $sites
}

# Drop sites one at a time, in order, while every point that they serve lies within reach of another
proc prune {sites point_x point_y point_weight reach} {
  set served {}
  foreach x $point_x y $point_y {
    set within {}
    set index 0
    foreach site $sites {
      if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} { lappend within $index }
      incr index
    }
    lappend served $within
  }
  set kept [lrepeat [llength $sites] 1]
  while {1} {
    set alone [lrepeat [llength $sites] 0]
    foreach within $served weight $point_weight {
      set live [lmap index $within { if {[lindex $kept $index]} { set index } else continue }]
      if {[llength $live] == 1} { lset alone [lindex $live 0] [expr {[lindex $alone [lindex $live 0]] + $weight}] }
    }
    set drop -1
    set index 0
    foreach count $alone keep $kept {
      if {$keep && $count == 0 && [llength [lsearch -all $kept 1]] > 1} {
        set drop $index
        break
      }
      incr index
    }
    if {$drop < 0} break
    lset kept $drop 0
  }
  lmap site $sites keep $kept { if {$keep} { set site } else continue }
}

# Lay a triangular lattice over the core, whose spacing of reach times the square root of 3 leaves
# no point farther than reach from a lattice point. Each lattice point with logic or free rows in reach
# moves onto its nearest bin, gaps are filled and needless sites dropped. Of the lattice's offsets
# in eighth steps, the one that needs the fewest sites is taken, the first of equals.
set pitch [expr {$reach * sqrt(3)}]
set row_pitch [expr {$reach * 1.5}]
set core_x1 [expr {[$core xMin] / $dbu}]
set core_y1 [expr {[$core yMin] / $dbu}]
set core_x2 [expr {[$core xMax] / $dbu}]
set core_y2 [expr {[$core yMax] / $dbu}]
set sites {}
set lattice_sites 0
set offsets {0 0.125 0.25 0.375 0.5 0.625 0.75 0.875}
foreach offset_x $offsets {
  foreach offset_y $offsets {
    set candidates {}
    set lattice_row 0
    for {set y [expr {$core_y1 + ($offset_y - 0.5) * $row_pitch}]} {$y < $core_y2 + $row_pitch} {set y [expr {$y + $row_pitch}]} {
      set shift [expr {$lattice_row % 2 ? 0.5 : 0.0}]
      for {set x [expr {$core_x1 + ($offset_x + $shift - 1) * $pitch}]} {$x < $core_x2 + $pitch} {set x [expr {$x + $pitch}]} {
        set site [snap_site $x $y $bin_x $bin_y]
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} { lappend candidates $site }
      }
      incr lattice_row
    }
    set lattice [llength $candidates]
    set candidates [fill_gaps $candidates $bin_x $bin_y $bin_weight $reach]
    set candidates [prune $candidates $bin_x $bin_y $bin_weight $reach]
    if {![llength $sites] || [llength $candidates] < [llength $sites]} {
      set sites $candidates
      set lattice_sites $lattice
      set best_offset [list $offset_x $offset_y]
    }
  }
}

# Move the sites onto logic cells or free rows, then check every cell and free row against them and fill
# any gap that the bins hid
set sites [lmap site $sites { snap_site {*}$site $point_x $point_y }]
set weights [lrepeat [llength $point_x] 1]
set sites [fill_gaps $sites $point_x $point_y $weights $reach]
set sites [prune $sites $point_x $point_y $weights $reach]
set nearest [lrepeat $logic_count 1e18]
foreach site $sites { set nearest [cover $site $nearest $logic_x $logic_y] }

# Order the clusters from south to north and west to east, in bands of 200 um
set sites [lsort -command {apply {{a b} {
  set band [expr {int([lindex $a 1] / 200) - int([lindex $b 1] / 200)}]
  expr {$band ? $band : ([lindex $a 0] < [lindex $b 0] ? -1 : 1)}
}}} $sites]

# Cover the registers of the configuration block, the pass sequencer and the reporter's control with
# register clusters, so that every such flop lies within 200 um of one and a fix of one gate a bit finds
# its 16 gates among the nearest two or three. The reporter's slots and output record are data and are
# left out.
set register_reach 200.0
set register_bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match sg13g2_slgcp* [$master getName]] || ![$inst isPlaced]} continue
  set name [$inst getName]
  if {![spare_register_class $name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend register_bins [expr {int($x / 10)}],[expr {int($y / 10)}] [list $x $y]
}
set register_x {}
set register_y {}
set register_weight {}
dict for {key cells} $register_bins {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 0]}]
    set sum_y [expr {$sum_y + [lindex $cell 1]}]
  }
  lappend register_x [expr {$sum_x / [llength $cells]}]
  lappend register_y [expr {$sum_y / [llength $cells]}]
  lappend register_weight [llength $cells]
}
set register_sites {}
if {[llength $register_x]} {
  set register_sites [fill_gaps {} $register_x $register_y $register_weight $register_reach]
  set register_sites [prune $register_sites $register_x $register_y $register_weight $register_reach]
}
set register_flops [expr {[llength $register_weight] ? [tcl::mathop::+ {*}$register_weight] : 0}]

# Find the recurrence fence, which holds until its release before detailed placement
set fence [$block findGroup recurrence]
set fence_boxes [expr {$fence eq "NULL" ? {} : [[$fence getRegion] getBoundaries]}]

# Create each cluster in two rows around its site, on the core's rows and sites. The detailed placer
# then legalizes them among the logic.
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set clock [[$block findBTerm core_clk] getNet]
set row [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set created 0
set ties 0
set area 0.0
set fenced 0
set cluster 0
set lattice_count [llength $sites]
foreach site [concat $sites $register_sites] {
  set prefix [format spare_c%02d_ $cluster]
  set members {}

  # Create the cells, then the ties, one low tie for every eight inputs
  set inputs {}
  set kinds [expr {$cluster < $lattice_count ? $spare_mix : $spare_register_mix}]
  foreach {kind name count} $kinds {
    if {$kind eq "flop" && $cluster % $spare_flop_every} continue
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          lappend inputs $iterm
        }
      }
      lappend members $inst
    }
  }
  set high [odb::dbInst_create $block $high_master ${prefix}tie_high]
  lappend members $high
  set low_nets {}
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set suffix [expr {$first ? "_[expr {$first / $spare_tie_fanout}]" : ""}]
    set low [odb::dbInst_create $block $low_master ${prefix}tie_low$suffix]
    set low_net [odb::dbNet_create $block ${prefix}low$suffix]
    [$low findITerm L_LO] connect $low_net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $low_net }
    lappend members $low
    lappend low_nets $low_net
  }

  # Lay the members out along two rows from the site's west
  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  lassign $site x y
  set x [expr {[$core xMin] + round((round($x * $dbu) - $width / 4 - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round((round($y * $dbu) - $row - [$core yMin]) / double($row)) * $row}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width / 2 - 20 * $site_width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 2 * $row))}]
  set start_x $x
  set position 0
  foreach inst $members {
    if {$position == 8} {
      set x $start_x
      incr y $row
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    incr position
  }

  # Give the fence the clusters that lie inside it, since its region takes no other cells
  foreach box $fence_boxes {
    if {$start_x >= [$box xMin] && $start_x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      foreach inst $members { $fence addInst $inst }
      incr fenced
      break
    }
  }

  # Keep the gates, the ties and the tie net as they are. The flops stay free, since the tree builder
  # must connect their clock pins.
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![string match ${prefix}flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach low_net $low_nets { $low_net setDoNotTouch 1 }
  incr created [llength $members]
  incr ties [expr {[llength $low_nets] + 1}]
  incr cluster
}
global_connect

# Report the clusters and the farthest logic cell
set farthest 0
set index 0
foreach distance $nearest {
  if {$distance > [lindex $nearest $farthest]} { set farthest $index }
  incr index
}
puts [format "spares.tcl: %d clusters from a lattice of %d sites at offset %s and %d register clusters over %d register flops, %d in the recurrence fence, %d cells and %d ties, %.0f um2" \
  $lattice_count $lattice_sites $best_offset [llength $register_sites] $register_flops $fenced [expr {$created - $ties}] $ties $area]
puts [format "spares.tcl: farthest of %d logic cells %.1f um from a site, %s" $logic_count [lindex $nearest $farthest] [lindex $logic_names $farthest]]
