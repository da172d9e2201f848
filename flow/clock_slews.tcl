# Clock slews on the routed wires

# The clock tree's leaf tops stand beside their branch roots, and a branch whose registers spread
# across the die hangs its far leaves on up to 1.3 mm of wire. The wire's resistance then slows the
# edge at the far inputs beyond the constraints' clock-path limit, whatever the driver's size: on
# release 1.6's base a size-16 buffer gave 0.131 ns at its output and 0.313 ns at its farthest leaf,
# 1.23 mm away. A repeater halfway to the far leaves cuts each run to half. The sizes of the
# tree's own builder and trim judge a slew by the load alone, so only the routed wires tell. A
# repeater on the far leaves alone would hold them about 0.2 ns behind the leaves left on the
# driver, which also arrive sooner for the load they lose, and a leaf buffer's sizes can't make that
# up; so the leaves left on the driver wait behind a twin, which is then sized to match.

namespace eval clock_slews {

variable halo 20.0

# The clock network of every clock, from its ports through each cell whose output the timer gives
# the clock, as a list of nets. Register and macro clock pins end it.
proc networks {} {
  set block [ord::get_db_block]
  set clock_pins {}
  foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
  set nets {}
  set seen {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set name [get_full_name $clock]
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_slews.tcl: no net at clock source [get_full_name $source]"
      }
      set queue [list [$bterm getNet]]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[dict exists $clock_pins [get_full_name [sta::db_to_sta_pin $iterm]]]} continue
          if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set output_pin [sta::db_to_sta_pin $output]
            if {$name in [lmap each [get_property $output_pin clocks] { get_full_name $each }]} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  return $nets
}

# Every input pin on the clock networks over a slew, as {slew pin-name iterm net}, worst first
proc over {nets limit} {
  set rows {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {![string is double -strict $slew]} {
        error "clock_slews.tcl: no slew at [clock_branches::pin_name $iterm]"
      }
      if {$slew > $limit} { lappend rows [list $slew [clock_branches::pin_name $iterm] $iterm $net] }
    }
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# The worst slew on the clock networks, as {slew pin-name}
proc worst {nets} {
  set worst {0.0 none}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {[string is double -strict $slew] && $slew > [lindex $worst 0]} {
        set worst [list $slew [clock_branches::pin_name $iterm]]
      }
    }
  }
  return $worst
}

# Macro boxes with their halo, the hard blockages and the exclusive regions, in um
proc closed_boxes {} {
  variable halo
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
      [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  return $boxes
}
proc is_free {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 0 }
  }
  return 1
}

# The point a share of the way along an L-shaped run from one point to another, the horizontal
# leg first or the vertical one
proc along {from to share first} {
  lassign $from x1 y1
  lassign $to x2 y2
  set dx [expr {abs($x2 - $x1)}]
  set dy [expr {abs($y2 - $y1)}]
  set run [expr {$share * ($dx + $dy)}]
  set sx [expr {$x2 >= $x1 ? 1 : -1}]
  set sy [expr {$y2 >= $y1 ? 1 : -1}]
  if {$first eq "horizontal"} {
    if {$run <= $dx} { return [list [expr {$x1 + $sx * $run}] $y1] }
    return [list $x2 [expr {$y1 + $sy * ($run - $dx)}]]
  }
  if {$run <= $dy} { return [list $x1 [expr {$y1 + $sy * $run}]] }
  return [list [expr {$x1 + $sx * ($run - $dy)}] $y2]
}

# Where a repeater between a driver and the centroid of its far loads may stand: the free point
# nearest halfway along either L-shaped run, in steps of 5% of the run
proc repeater_place {from to boxes} {
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set share [expr {0.5 + 0.05 * $step}]
    foreach first {horizontal vertical} {
      lassign [along $from $to $share $first] x y
      if {[is_free $x $y $boxes]} { return [list $x $y] }
    }
  }
  return {}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc point_of {iterm} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# The size that the tree builder would give a buffer driving a group of loads from a place: the
# loads' pins and 0.18 fF an um of the loads' span from it
proc repeater_master {group place} {
  set span 0.0
  set load 0.0
  foreach iterm $group {
    set span [expr {max($span, [distance [point_of $iterm] $place])}]
    set load [expr {$load + [clock_balance::input_cap [[[$iterm getInst] getMaster] getName]]}]
  }
  set load [expr {$load + 0.00018 * 1.2 * $span}]
  return [expr {$load <= 0.13 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
}

# One round: on each clock net with input pins over the target, a repeater takes the loads over it
# and every other load nearer to their centroid than to the driver, halfway along the run from the
# driver to that centroid. A second repeater, its twin, takes the loads left on the driver, halfway
# to their centroid, so that every load of the net waits behind one repeater and the leaves on both
# sides stay together; even_splits then matches the twin to the far side on the routed wires. Both
# are sized by their loads as the tree builder sizes a trunk buffer. Returns the splits, each
# {far-repeater twin-or-empty}, by cell name.
proc repair {nets target prefix} {
  set rows [over $nets $target]
  set boxes [closed_boxes]
  set by_net {}
  set worst_of {}
  foreach row $rows {
    lassign $row slew name iterm net
    dict lappend by_net [$net getName] $iterm
    if {![dict exists $worst_of [$net getName]]} { dict set worst_of [$net getName] [list $slew $name] }
  }
  set count 0
  set splits {}
  dict for {net_name far} $by_net {
    set net [[ord::get_db_block] findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { error "clock_slews.tcl: net $net_name has no driver" }
    set from [point_of $driver]
    set centre [centroid $far]
    set group $far
    set near {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm in $far} continue
      if {[distance [point_of $iterm] $centre] < [distance [point_of $iterm] $from]} {
        lappend group $iterm
      } else {
        lappend near $iterm
      }
    }
    set place [repeater_place $from $centre $boxes]
    if {![llength $place]} {
      error "clock_slews.tcl: no free place for a repeater between [clock_branches::pin_name $driver] and its far loads"
    }
    set master [repeater_master $group $place]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set pins [lmap iterm $group { get_pins [clock_branches::pin_name $iterm] }]
    set name "${prefix}_[incr count]"
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $master -load_pins $pins -location $place -buffer_name $name -net_name $name
    set far_cell [driver_of [lindex $group 0]]
    puts [format "clock_slews.tcl: %s %s at %.1f %.1f um drives %d of the %d loads of %s, worst %.3f ns at %s, %.0f um from the driver" \
      [$far_cell getName] $master {*}$place [llength $group] $loads $net_name [lindex [dict get $worst_of $net_name] 0] \
      [lindex [dict get $worst_of $net_name] 1] [distance $from $centre]]
    set twin_cell {}
    if {[llength $near]} {
      set near_centre [centroid $near]
      set near_place [repeater_place $from $near_centre $boxes]
      if {![llength $near_place]} {
        error "clock_slews.tcl: no free place for a twin repeater between [clock_branches::pin_name $driver] and its near loads"
      }
      set twin_master [repeater_master $near $near_place]
      set pins [lmap iterm $near { get_pins [clock_branches::pin_name $iterm] }]
      insert_buffer -buffer_cell $twin_master -load_pins $pins -location $near_place \
        -buffer_name "${name}_twin" -net_name "${name}_twin"
      set twin_cell [driver_of [lindex $near 0]]
      puts [format "clock_slews.tcl: %s %s at %.1f %.1f um drives the other %d loads of %s, %.0f um from the driver" \
        [$twin_cell getName] $twin_master {*}$near_place [llength $near] $net_name [distance $from $near_centre]]
    }
    lappend splits [list [$far_cell getName] [expr {$twin_cell eq "" ? "" : [$twin_cell getName]}]]
  }
  return $splits
}

# The cell that drives a pin's net
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  error "clock_slews.tcl: the net of [clock_branches::pin_name $iterm] has no driver"
}

proc centroid {iterms} {
  set xs [lmap iterm $iterms { lindex [point_of $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [point_of $iterm] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Mean clock arrival of the register and macro clock pins below a cell, or {} if none is timed
proc mean_below {cell times} {
  set values {}
  foreach iterm [clock_branches::sinks [[clock_branches::output_of $cell] getNet]] {
    set name [clock_branches::pin_name $iterm]
    if {[dict exists $times $name]} { lappend values [dict get $times $name] }
  }
  if {![llength $values]} { return {} }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# On the routed wires, give each twin the buffer size that brings its loads' mean arrival nearest to
# that of the far repeater's loads, by the fitted lines, within the slew that the tree's cells may
# leave. The far repeater keeps its size, which its long wires need. Returns the number resized.
set twin_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc even_splits {splits scene tolerance} {
  variable twin_masters
  set block [ord::get_db_block]
  set times [clock_branches::arrivals $scene]
  set changed 0
  foreach split $splits {
    lassign $split far_name twin_name
    if {$twin_name eq ""} continue
    set far [$block findInst $far_name]
    set twin [$block findInst $twin_name]
    set far_mean [mean_below $far $times]
    set twin_mean [mean_below $twin $times]
    if {$far_mean eq "" || $twin_mean eq ""} {
      error "clock_slews.tcl: no timed clock pin below $far_name or $twin_name"
    }
    set error [expr {$far_mean - $twin_mean}]
    set name [[$twin getMaster] getName]
    set load [clock_balance::load_of [clock_branches::output_of $twin]]
    set best ""
    set best_error [expr {abs($error) - $tolerance}]
    foreach master $twin_masters {
      if {$master eq $name || ![clock_balance::slew_ok $master $load]} continue
      set left [expr {abs($error - ([clock_balance::delay $master $load] - [clock_balance::delay $name $load]))}]
      if {$left < $best_error} { set best $master; set best_error $left }
    }
    puts [format "clock_slews.tcl: %s loads arrive at %.3f ns, %s loads at %.3f ns%s" $far_name $far_mean $twin_name $twin_mean \
      [expr {$best eq "" ? ", twin kept" : ", twin $name to $best"}]]
    if {$best eq ""} continue
    $twin swapMaster [[ord::get_db] findMaster $best]
    clock_balance::place_free $twin
    incr changed
  }
  return $changed
}

# Mean clock arrival before a round of each branch that holds a register below one of its repeaters,
# as a dict of root name to that mean, from the arrivals read before the round
proc split_branches {splits times} {
  set block [ord::get_db_block]
  set below {}
  foreach split $splits {
    foreach name $split {
      if {$name eq ""} continue
      foreach iterm [clock_branches::sinks [[clock_branches::output_of [$block findInst $name]] getNet]] {
        dict set below [clock_branches::pin_name $iterm] 1
      }
    }
  }
  set targets {}
  foreach port {core_clk ring_clk} {
    foreach branch [clock_branches::branches $port] {
      lassign $branch root sinks
      set names [lmap iterm $sinks { clock_branches::pin_name $iterm }]
      if {![llength [lmap name $names { expr {[dict exists $below $name] ? $name : [continue]} }]]} continue
      set values [lmap name $names { expr {[dict exists $times $name] ? [dict get $times $name] : [continue]} }]
      if {![llength $values]} continue
      dict set targets [$root getName] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $targets
}

}
