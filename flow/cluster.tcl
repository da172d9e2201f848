# Recurrence cluster

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set fill 0.50

# Collect the recurrence's registers and the S4 enter registers
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_nfa_update.* $name] || [string match u_class_lookup.enter* $name]} {
    dict set members $inst 1
  }
}
set registers [dict size $members]

# Add the logic that feeds only members, working back from their inputs.
# Synthesis keeps no module name on gates, so the cone is found by connection.
proc only_feeds_members {inst members} {
  set readers 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach reader [$net getITerms] {
      if {![$reader isInputSignal]} continue
      if {![dict exists $members [$reader getInst]]} { return 0 }
      incr readers
    }
  }
  expr {$readers > 0}
}
set frontier [dict keys $members]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $members $source] || [$master isBlock] || [$master isSequential]} continue
        if {[string match sg13g2_tie* [$master getName]] || [string match *lgcp* [$master getName]]} continue
        if {[only_feeds_members $source $members]} {
          dict set members $source 1
          lappend next $source
        }
      }
    }
  }
  set frontier $next
}

# Size the region from the members' area, with room for repair
set area 0.0
foreach inst [dict keys $members] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# Centre it on the spine in the middle of the central channel.
# The spine lies between the two macro columns, the channel between the table rows.
set tables {}
set west_edge 0
set east_edge 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *u_class_table* [$inst getName]]} {
    lappend tables [list [$box yMin] [$box yMax]]
  }
  if {[$box xMin] < 100 * $dbu} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set tables [lsort -integer -index 0 $tables]
set channel_low [lindex $tables 1 1]
set channel_high [lindex $tables 2 0]
set centre_x [expr {($west_edge + $east_edge) / 2.0}]
set centre_y [expr {($channel_low + $channel_high) / 2.0}]

# Keep it square where the channel allows, else as high as the channel less 60 um above and below
set height [expr {min(sqrt($area / $fill), ($channel_high - $channel_low) / $dbu - 120.0)}]
set width [expr {$area / $fill / $height}]

# Snap the box to rows and sites
set row [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set core [$block getCoreArea]
set x1 [expr {[$core xMin] + round(($centre_x - $width * $dbu / 2 - [$core xMin]) / $site) * $site}]
set x2 [expr {[$core xMin] + round(($centre_x + $width * $dbu / 2 - [$core xMin]) / $site) * $site}]
set y1 [expr {[$core yMin] + round(($centre_y - $height * $dbu / 2 - [$core yMin]) / $row) * $row}]
set y2 [expr {[$core yMin] + round(($centre_y + $height * $dbu / 2 - [$core yMin]) / $row) * $row}]

# Fence the members in the region
set region [odb::dbRegion_create $block recurrence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region recurrence]
foreach inst [dict keys $members] {
  $group addInst $inst
}
puts [format "cluster.tcl: %d registers and %d gates, %.0f um2, in a region of %.1f x %.1f um at (%.1f, %.1f)" \
  $registers [expr {[dict size $members] - $registers}] $area \
  [expr {($x2 - $x1) / $dbu}] [expr {($y2 - $y1) / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
