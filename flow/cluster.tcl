# Recurrence cluster

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set fill $::env(CLUSTER_FILL)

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
proc add_cone {members} {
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
  return $members
}
set members [add_cone $members]

# Add the registers that mostly feed members, such as the position and counter settings and the kind
# qualifiers. The SRAM output registers stay at their macro edge, where the read path needs them.
proc reads_macro {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}
set settings 0
foreach inst [$block getInsts] {
  if {[dict exists $members $inst] || ![[$inst getMaster] isSequential]} continue
  if {[$inst findITerm D] eq "NULL" || [reads_macro $inst]} continue
  set readers 0
  set inside 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach reader [[$iterm getNet] getITerms] {
      if {![$reader isInputSignal]} continue
      incr readers
      if {[dict exists $members [$reader getInst]]} { incr inside }
    }
  }
  if {$readers && 2 * $inside > $readers} {
    dict set members $inst 1
    incr settings
  }
}

# Size the region from the members' area, with room for repair
set area 0.0
foreach inst [dict keys $members] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# Centre it on the spine in the middle of the central channel, in two halves with the spine's
# placeable width left open between them. The wires that run up the spine to the far tables then
# pass the cluster instead of crossing its densest part.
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
set gap [expr {($east_edge - $west_edge) / $dbu - 2 * 20.0}]

# Snap the box to rows and sites
set row [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set core [$block getCoreArea]
proc on_site {x} {
  upvar core core site site
  expr {[$core xMin] + round(($x - [$core xMin]) / $site) * $site}
}
set x1 [on_site [expr {$centre_x - ($width / 2 + $gap / 2) * $dbu}]]
set x2 [on_site [expr {$centre_x - $gap / 2 * $dbu}]]
set x3 [on_site [expr {$centre_x + $gap / 2 * $dbu}]]
set x4 [on_site [expr {$centre_x + ($width / 2 + $gap / 2) * $dbu}]]
set y1 [expr {[$core yMin] + round(($centre_y - $height * $dbu / 2 - [$core yMin]) / $row) * $row}]
set y2 [expr {[$core yMin] + round(($centre_y + $height * $dbu / 2 - [$core yMin]) / $row) * $row}]

# Fence the members in the region
set region [odb::dbRegion_create $block recurrence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
odb::dbBox_create $region $x3 $y1 $x4 $y2
set group [odb::dbGroup_create $region recurrence]
foreach inst [dict keys $members] {
  $group addInst $inst
}
puts [format "cluster.tcl: %d registers, %d settings and %d gates, %.0f um2, in two boxes of %.1f x %.1f um from x %.1f to %.1f with %.1f um open at the spine" \
  $registers $settings [expr {[dict size $members] - $registers - $settings}] $area \
  [expr {($x2 - $x1) / $dbu}] [expr {($y2 - $y1) / $dbu}] [expr {$x1 / $dbu}] [expr {$x4 / $dbu}] [expr {($x3 - $x2) / $dbu}]]


# Band the SRAM read registers at their pin edges
source [file join [file dirname [info script]] macro_registers.tcl]
