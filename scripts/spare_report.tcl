# Spare cell report

# Spares that a metal fix may have connected come by SPARES_USED, as instance names
set limit 150.0
set allowed [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
puts "spare_report: $::env(SPARE_DB)"
source [file join [file dirname [info script]] .. flow spare_mix.tcl]
set register_kinds [lmap {kind master count} $spare_register_mix { set kind }]

# Mix of a cluster with its ties: a lattice cluster holds a flop only at every sixth index, and a
# register cluster holds the register kinds. Each low tie drives eight inputs at most.
proc cluster_mix {cluster register} {
  global spare_mix spare_register_mix spare_flop_every spare_tie_fanout
  set index [scan [string range $cluster 7 end] %d]
  set mix {}
  set inputs 0
  foreach {kind master count} [expr {$register ? $spare_register_mix : $spare_mix}] {
    if {$kind eq "flop" && $index % $spare_flop_every} { set count 0 }
    lappend mix $kind $master $count
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
        incr inputs $count
      }
    }
  }
  lappend mix tie_low sg13g2_tielo [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}] tie_high sg13g2_tiehi 1
  return $mix
}
set mix [concat $spare_mix $spare_register_mix {tie_low sg13g2_tielo 0 tie_high sg13g2_tiehi 0}]

source [file join [file dirname [info script]] .. flow clock_port.tcl]

# Sort the spares into clusters, and the rest of the placed logic apart
set clusters {}
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_c\d+)_(.+)_(\d+|low|high)$} $name -> cluster kind index]} {
    if {$kind eq "tie"} { set kind tie_$index }
    dict lappend clusters $cluster [list $inst $kind]
    continue
  }
  if {[string match spare_* $name]} {
    lappend faults "$name has the spare prefix but no cluster or kind in its name"
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  if {[regexp {^sg13g2_(tie|fill|decap|antenna)} [$master getName]]} continue
  lappend logic $inst
}
if {![dict size $clusters]} {
  puts "spare_report: FAIL, no spare cells in the layout"
  exit 1
}

# Check each cluster's members against the mix, and whether each is still open: inputs on its own
# cluster's ties, outputs on no net, and the flops clocked from core_clk
set centres {}
set open_count {}
set used {}
set area 0.0
foreach cluster [lsort [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set sum_x 0.0
  set sum_y 0.0
  set ties {}
  foreach member $members {
    lassign $member inst kind
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[string match tie_* $kind]} {
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL"} { lappend ties $net }
    }
  }
  set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  dict set centres $cluster $centre

  # Compare the kinds with the mix
  set register [expr {[llength [lsearch -all -index 1 $members [lindex $register_kinds 0]]] > 0}]
  foreach {kind master count} [cluster_mix $cluster $register] {
    set found [lsearch -all -inline -index 1 $members $kind]
    if {[llength $found] != $count} {
      lappend faults "$cluster holds [llength $found] of kind $kind, not $count"
    }
    foreach member $found {
      if {[[[lindex $member 0] getMaster] getName] ne $master} {
        lappend faults "[[lindex $member 0] getName] is a [[[lindex $member 0] getMaster] getName], not $master"
      }
    }
  }

  # Find each member's connections outside its cluster
  set open_members 0
  foreach member $members {
    lassign $member inst kind
    set name [$inst getName]
    set loose {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$kind eq "flop" && $pin eq "CLK"} {
        if {[clock_port $net] ne "core_clk"} { lappend loose "CLK not on the core_clk tree" }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || $net ni $ties} { lappend loose "$pin not tied by its cluster" }
      } elseif {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {$other eq $iterm} continue
          set reader [[$other getInst] getName]
          if {![string match ${cluster}_* $reader]} { lappend loose "$pin drives $reader" }
        }
        if {[llength [$net getBTerms]]} { lappend loose "$pin drives a port" }
      }
    }
    if {![llength $loose]} {
      dict incr open_count $kind
      incr open_members
    } elseif {$name in $allowed} {
      lappend used [list $name $kind]
    } else {
      lappend faults "$name is connected outside its cluster: [join $loose {, }]"
    }
  }
  puts [format "spare_report: %s centre (%.1f, %.1f) um, %d members, %d open" $cluster {*}$centre [llength $members] $open_members]
}

# Count the spares by kind
set total 0
set kinds {}
foreach {kind master count} $mix {
  set have 0
  dict for {cluster members} $clusters { incr have [llength [lsearch -all -index 1 $members $kind]] }
  incr total $have
  lappend kinds "$kind $have"
}
puts [format "spare_report: %d clusters, %d spare cells and ties, %.0f um2: %s" [dict size $clusters] $total $area [join $kinds {, }]]

# Report the spares that a fix has used, and what stays open of each kind
foreach name $allowed {
  if {[$block findInst $name] eq "NULL"} { lappend faults "$name is listed as used but is not in the layout" }
}
foreach entry $used {
  puts "spare_report: used [lindex $entry 0] ([lindex $entry 1])"
}
puts "spare_report: [llength $used] spares used, open by kind: [join [lmap {kind master count} $mix {list $kind [expr {[dict exists $open_count $kind] ? [dict get $open_count $kind] : 0}]}] {, }]"

# Find the logic cell farthest from its nearest cluster
set farthest 0.0
set farthest_cell ""
set farthest_cluster ""
set centre_list [dict values $centres]
set cluster_names [dict keys $centres]
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best 1e18
  set best_cluster ""
  foreach centre $centre_list cluster $cluster_names {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set best_cluster $cluster
    }
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_cell [$inst getName]
    set farthest_cluster $best_cluster
  }
}
puts [format "spare_report: farthest of %d logic cells %.1f um from a cluster, %s, nearest %s (limit %.0f um)" \
  [llength $logic] $farthest $farthest_cell $farthest_cluster $limit]
if {$farthest > $limit} {
  lappend faults [format "%s lies %.1f um from the nearest cluster, over %.0f um" $farthest_cell $farthest $limit]
}

# Verdict
foreach fault $faults { puts "spare_report: $fault" }
if {[llength $faults]} {
  puts "spare_report: FAIL, [llength $faults] faults"
  exit 1
}
puts "spare_report: PASS"
