# Clock schedule on the routed design: the changes of clock arrival that bring every core_clk sink
# into one window and keep each register pair's setup, found by solving the pairs' constraints, and
# then built with the clock cells below the branch roots. The caller has read flow/clock_trim.tcl.

namespace eval clock_schedule {

# Each sink's clock arrives at a + d, where a is its arrival now and d the change that the schedule
# makes above it. A change of one clock cell moves every sink below it alike, so the unknowns are the
# changes of the groups of sinks that one clock cell drives (a lending cell's register rides with the
# cell above its lending cell). A register pair (i, j) with setup slack s keeps s + d(j) - d(i) at
# least a floor, a hold pair keeps h - (d(j) - d(i)) at least min(h, hold margin), and every sink
# outside the timing ECO's offsets keeps a + d within [W, W + width] for one window W. The paths that
# end at a register of the spare plan keep the lending's target for it, or their slack where that is
# lower, so that the metal fixes keep their margin. Sinks that the schedule may not move (ring_clk and
# the sinks that no cell below a branch root drives) have d = 0, like the clock gates and ports at the
# other end of a path. Each constraint reads x(u) >= x(v) - c, a difference constraint, so the
# constraints have a solution exactly when a longest-path (or shortest-path) relaxation settles, and
# the highest floor is found by halving. A round advances, d <= 0, which keeps the window's low edge
# at the earliest sink, or delays, d >= 0, which keeps its top at the latest, and the relaxation gives
# the smallest changes of that sign; or it does both, with the window at the place of the best floor.
# The macro clock pins move with the rest.
# The schedule was tried as a fifth attempt at the core skew (runs, Release 1.4, The clock schedule).
# The constraints leave room: on release 1.4's base a window of 0.12 ns allowed a floor of +0.048 ns
# on the timing ECO's extraction, where the design kept +0.020 ns. The cells below the branch roots
# could not build it: the best run read 0.206 ns, and each change lands up to tens of picoseconds off
# the fitted lines. Both runs whose metal fixes were measured moved the fixes' margin, so the release
# flow runs no round of it.

# Registers of a metal fix of the read data keep the side of their clock that the fix needs: the
# configuration's address registers, which start its decode, are never delayed, and the far registers
# of the spare plan, which end its paths, are never advanced. Their paths through a fix don't exist
# on the base, and a path into the read data has too many starts for the pairs' query to see them
# all: on run s14 a delay of 0.028 ns on address[2] cost the base metal fix as much. Holding them
# does not hold the fix, whose spares are mapped by the base's slack: on run s20 bit 1 took another
# MUX2 and missed by 0.548 ns.
proc fix_side {name} {
  if {[regexp {^u_config_regs\.address\[} $name]} { return start }
  if {[::spare_far_register_class $name]} { return end }
  return ""
}

# The groups: the branch cell that drives each core_clk sink, or "" for a fixed sink
proc sink_groups {} {
  set groups {}
  foreach branch [clock_branches::branches core_clk] {
    set root [lindex $branch 0]
    if {[clock_branches::is_sink $root]} {
      dict set groups [clock_branches::pin_name [lindex $branch 1 0]] ""
      continue
    }
    set nodes [clock_balance::subtree $root]
    dict for {name entry} $nodes {
      lassign $entry cell parent below own
      # A lending cell's sinks ride with the cell above it
      set owner $name
      if {[string match clock_lend* $name]} { set owner $parent }
      foreach pin $own {
        dict set groups $pin [expr {$owner eq [$root getName] ? "" : $owner}]
      }
    }
  }
  return $groups
}

# The worst slack of each register pair of a mode, as a dict of {launch capture} to slack, the ends
# that are no register named by "": paths with less than the bound, and those to the given ends with
# less than their own bound
proc mode_pairs {kind bound {ends {}} {end_bound 0.0}} {
  set pairs {}
  set queries [list [list -slack_max $bound]]
  if {[llength $ends]} { lappend queries [list -slack_max $end_bound -to $ends] }
  foreach query $queries {
    foreach path [find_timing_paths -path_delay $kind {*}$query -group_path_count 400000 -endpoint_path_count 400 \
        -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} continue
      set names {}
      foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[catch {get_cells -of_objects $end} cell] || ![llength $cell] || ![get_property $cell is_sequential]} {
          lappend names ""
        } else {
          lappend names [get_full_name $cell]
        }
      }
      if {![dict exists $pairs $names] || $slack < [dict get $pairs $names]} { dict set pairs $names $slack }
    }
  }
  return $pairs
}

# Relaxation of the constraints {u v c label}, each x(u) >= x(v) - c, that is x(v) <= x(u) + c,
# from the start values: to delay, the least values at or above the start (the longest paths), or to
# advance, the greatest at or below it (the shortest). Node 0 is fixed at 0. Returns the values, or "" where
# none exist, with the chain of constraints that failed in the namespace's failure.
proc relax {count constraints start direction} {
  variable failure
  set failure {}
  set up [expr {$direction eq "delay"}]
  for {set n 0} {$n < $count} {incr n} { set x($n) [lindex $start $n]; set next($n) {}; set visits($n) 0 }
  set k 0
  foreach constraint $constraints {
    lassign $constraint u v c
    if {$up} { lappend next($v) $u [expr {-$c}] $k } else { lappend next($u) $v $c $k }
    incr k
  }
  set queue {}
  for {set n 0} {$n < $count} {incr n} { lappend queue $n; set queued($n) 1 }
  set head 0
  while {$head < [llength $queue]} {
    set a [lindex $queue $head]
    incr head
    set queued($a) 0
    foreach {b c k} $next($a) {
      set value [expr {$x($a) + $c}]
      if {$up ? $value > $x($b) + 1e-7 : $value < $x($b) - 1e-7} {
        set by($b) $k
        if {$b == 0 || [incr visits($b)] > $count || abs($value) > 5.0} {
          # The chain of constraints that moved the node, for the caller's report
          set seen {}
          while {[info exists by($b)] && [llength $failure] < 12 && ![dict exists $seen $b]} {
            dict set seen $b 1
            set constraint [lindex $constraints $by($b)]
            lappend failure $constraint
            set b [lindex $constraint [expr {$up ? 1 : 0}]]
          }
          return ""
        }
        set x($b) $value
        if {!$queued($b)} { lappend queue $b; set queued($b) 1 }
      }
    }
    # Keep the queue short
    if {$head > 50000} { set queue [lrange $queue $head end]; set head 0 }
  }
  set result {}
  for {set n 0} {$n < $count} {incr n} { lappend result $x($n) }
  return $result
}

# Plan the changes of the groups, to delay, advance or both: the highest setup floor that a window of
# the given width allows, less the margin, and the smallest changes at that floor. Returns
# {floor window_low changes}, the changes as a dict of group to ns, or {} where no floor from -0.1 ns
# works, after saying which constraints leave no solution.
proc plan {scene direction width margin offsets} {
  set groups [sink_groups]
  set times [clock_branches::arrivals $scene]
  # Node 0 fixed at zero, node 1 the window's low edge, then one node a group
  set index {"" 0}
  set count 2
  dict for {pin group} $groups {
    if {$group ne "" && ![dict exists $index $group]} { dict set index $group $count; incr count }
  }
  # The groups of a metal fix's registers: d <= 0 where one starts its paths, d >= 0 where one ends them
  set sided {}
  set bounds {}
  dict for {pin group} $groups {
    if {$group eq ""} continue
    set side [fix_side [file dirname $pin]]
    if {$side eq "" || [dict exists $sided "$group $side"]} continue
    dict set sided "$group $side" 1
    set node [dict get $index $group]
    lappend bounds [expr {$side eq "start" ? [list 0 $node 0.0 "never delayed $pin"] : [list $node 0 0.0 "never advanced $pin"]}]
  }
  set register_node {}
  dict for {pin group} $groups { dict set register_node [file dirname $pin] [dict get $index $group] }
  # Registers of ring_clk and any other clock stay fixed at node 0. Each node's earliest and latest
  # sink in the window.
  set window {}
  set highest -1.0e6
  set lowest 1.0e6
  set first {}
  set last {}
  dict for {pin group} $groups {
    if {![dict exists $times $pin] || [dict exists $offsets $pin]} continue
    set a [dict get $times $pin]
    set node [dict get $index $group]
    # W <= a + d and a + d <= W + width
    lappend window [list $node 1 $a "window low $pin $a"] [list 1 $node [expr {$width - $a}] "window high $pin $a"]
    set highest [expr {max($highest, $a)}]
    set lowest [expr {min($lowest, $a)}]
    if {![dict exists $first $node] || $a < [lindex [dict get $first $node] 0]} { dict set first $node [list $a $pin] }
    if {![dict exists $last $node] || $a > [lindex [dict get $last $node] 0]} { dict set last $node [list $a $pin] }
  }
  # Both ways at once: the window stands at a chosen place, each node starts at the advance that brings
  # its latest sink into it, or at zero, and the relaxation delays from there. The places tried run in
  # steps of 5 ps between the latest low edge that keeps every sink that may not be delayed inside and
  # the earliest that keeps every sink that may not be advanced inside.
  set places [list ""]
  if {$direction eq "both"} {
    set top [expr {$highest - $width}]
    set bottom $lowest
    set held {}
    foreach bound $bounds {
      lassign $bound u v
      set node [expr {$u == 0 ? $v : $u}]
      set side [expr {$u == 0 ? "start" : "end"}]
      dict set held $node [expr {[dict exists $held $node] && [dict get $held $node] ne $side ? "fixed" : $side}]
    }
    dict for {node item} $first {
      set side [expr {$node == 0 ? "fixed" : [dict exists $held $node] ? [dict get $held $node] : ""}]
      if {$side in {fixed start}} { set top [expr {min($top, [lindex $item 0])}] }
      if {$side in {fixed end}} { set bottom [expr {max($bottom, [lindex [dict get $last $node] 0] - $width)}] }
    }
    puts [format "clock_schedule.tcl: the held sinks leave the window's low edge from %.3f to %.3f ns" $bottom $top]
    set places {}
    for {set place $bottom} {$place <= $top + 1e-9} {set place [expr {$place + 0.005}]} { lappend places $place }
    if {![llength $places]} {
      puts "clock_schedule.tcl: the held sinks spread wider than the window"
      return {}
    }
  }
  # Pairs of both modes; the registers that the spare plan serves keep their fix's margin on the
  # paths that they end
  set spare_ends {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[::register_lend_target $name] > $::lend_target} { lappend spare_ends $register }
  }
  set setup {}
  set hold {}
  foreach mode {func shift} {
    set_mode $mode
    dict for {key slack} [mode_pairs max 0.5 $spare_ends [expr {$::far_lend_target + 0.3}]] {
      if {![dict exists $setup $key] || $slack < [dict get $setup $key]} { dict set setup $key $slack }
    }
    dict for {key slack} [mode_pairs min 0.4] {
      if {![dict exists $hold $key] || $slack < [dict get $hold $key]} { dict set hold $key $slack }
    }
  }
  set_mode func
  set pair_constraints {}
  set setup_rows {}
  dict for {key slack} $setup {
    lassign $key launch capture
    set i [node $register_node $launch]
    set j [node $register_node $capture]
    if {$i == $j} continue
    set floor_cap -1.0e6
    if {$capture ne "" && [::register_lend_target $capture] > $::lend_target} {
      set floor_cap [expr {min($slack, [::register_lend_target $capture])}]
    }
    lappend setup_rows [list $i $j $slack $floor_cap "setup $launch to $capture $slack"]
  }
  dict for {key slack} $hold {
    lassign $key launch capture
    set i [node $register_node $launch]
    set j [node $register_node $capture]
    if {$i == $j} continue
    # h - (d(j) - d(i)) >= floor: x(i) >= x(j) - (h - floor)
    lappend pair_constraints [list $i $j [expr {$slack - min($slack, $::hold_margin)}] "hold $launch to $capture $slack"]
  }
  lappend pair_constraints {*}$bounds
  puts [format "clock_schedule.tcl: %d groups, %d setup pairs, %d hold pairs, %d windowed sinks" [expr {$count - 2}] \
    [llength $setup_rows] [llength $pair_constraints] [expr {[llength $window] / 2}]]
  set best_floor -1.0e6
  foreach place $places {
    if {$place eq ""} {
      set start [concat 0.0 [expr {$direction eq "delay" ? $lowest - 1.0 : $highest + 1.0}] [lrepeat [expr {$count - 2}] 0.0]]
      set sense $direction
    } else {
      # The window at the place, against node 0
      set window {}
      set start [lrepeat $count 0.0]
      dict for {node item} $first {
        lassign $item a pin
        lappend window [list $node 0 [expr {$a - $place}] "window low $pin $a"]
      }
      dict for {node item} $last {
        lassign $item a pin
        lappend window [list 0 $node [expr {$place + $width - $a}] "window high $pin $a"]
        if {$node != 0} { lset start $node [expr {min(0.0, $place + $width - $a)}] }
      }
      set sense delay
    }
    # The setup floor: binary search between -0.1 and 0.4 ns
    set low -0.1
    set high 0.4
    if {[relax $count [concat $window $pair_constraints [setup_constraints $setup_rows $low]] $start $sense] eq ""} continue
    while {$high - $low > 0.002} {
      set floor [expr {($low + $high) / 2}]
      set result [relax $count [concat $window $pair_constraints [setup_constraints $setup_rows $floor]] $start $sense]
      if {$result ne ""} { set low $floor } else { set high $floor }
    }
    if {$place ne ""} { puts [format "clock_schedule.tcl: window from %.3f ns allows a setup floor of %.3f ns" $place $low] }
    if {$low > $best_floor + 0.001} { set best_floor $low; set best [list $window $start $sense $place] }
  }
  if {$best_floor > -1.0e5} {
    lassign $best window start sense place
    set low $best_floor
  } else {
    set sense [expr {$direction eq "both" ? "delay" : $direction}]
    set low -0.1
  }
  set floor [expr {$low - $margin}]
  set result [relax $count [concat $window $pair_constraints [setup_constraints $setup_rows $floor]] $start $sense]
  if {$result eq ""} {
    # Say which constraints leave no solution
    set fixed {}
    dict for {pin group} $groups {
      if {$group eq "" && [dict exists $times $pin] && ![dict exists $offsets $pin]} { lappend fixed [dict get $times $pin] }
    }
    if {[llength $fixed]} {
      puts [format "clock_schedule.tcl: %d fixed sinks in the window, %.3f to %.3f ns" [llength $fixed] \
        [tcl::mathfunc::min {*}$fixed] [tcl::mathfunc::max {*}$fixed]]
    }
    foreach {label set} [list "the window alone" $window "the window and the holds" [concat $window $pair_constraints]] {
      puts "clock_schedule.tcl: [expr {[relax $count $set $start $sense] eq "" ? "no solution" : "a solution"}] for $label"
    }
    variable failure
    relax $count [concat $window $pair_constraints [setup_constraints $setup_rows -0.1]] $start $sense
    foreach constraint $failure { puts "clock_schedule.tcl: binding at -0.1 ns: [lindex $constraint 3], [format %.3f [lindex $constraint 2]]" }
    return {}
  }
  set window_low [expr {$place ne "" ? $place : [lindex $result 1]}]
  puts [format "clock_schedule.tcl: window of %.3f ns allows a setup floor of %.3f ns; planned at %.3f ns, window from %.3f ns" \
    $width $low $floor $window_low]
  # Each group's change; a group held at zero keeps every change above it from moving it
  set delays {}
  dict for {group node} $index {
    if {$group eq ""} continue
    dict set delays $group [lindex $result $node]
  }
  puts "clock_schedule.tcl: [llength $bounds] groups held to one side for a metal fix's registers"
  return [list $floor $window_low $delays]
}
proc node {register_node name} {
  expr {$name ne "" && [dict exists $register_node $name] ? [dict get $register_node $name] : 0}
}
# s + d(j) - d(i) >= floor, or the spare end's own floor where higher: x(j) >= x(i) - (s - floor)
proc setup_constraints {rows floor} {
  set constraints {}
  foreach row $rows {
    lassign $row i j slack cap label
    lappend constraints [list $j $i [expr {$slack - max($floor, $cap)}] $label]
  }
  return $constraints
}

# Build the planned delays top-down in each core_clk branch. The part of a delay that every group
# below a cell shares stands as high in the branch as it can: a cell whose groups all want a delay
# (or all an advance) beyond the tolerance takes the largest change that stays within the smallest of
# them plus the tolerance, and a cell that drives sinks takes the change nearest its own. Changes
# under 8 ps are left alone, and so is the size-1 buffer as a cell that drives a leaf net, whose edge
# is too slow. The shifts come from the fitted lines of each cell's options (flow/clock_trim.tcl).
# Returns {changes residual}, the residual being the sum of each group's miss beyond the tolerance.
proc plan_parts {root nodes delays tolerance} {
  # The lowest and highest delay wanted below each cell
  set lowest {}
  set highest {}
  dict for {name delay} $delays {
    if {![dict exists $nodes $name]} continue
    set up $name
    while {$up ne ""} {
      if {![dict exists $lowest $up] || $delay < [dict get $lowest $up]} { dict set lowest $up $delay }
      if {![dict exists $highest $up] || $delay > [dict get $highest $up]} { dict set highest $up $delay }
      set up [lindex [dict get $nodes $up] 1]
    }
  }
  set order [clock_balance::top_down $root $nodes]
  set applied [dict create [$root getName] 0.0]
  set changes {}
  foreach name [lrange $order 1 end] {
    lassign [dict get $nodes $name] cell parent
    set above [dict get $applied $parent]
    dict set applied $name $above
    if {[string match clock_lend* $name] || ![dict exists $lowest $name]} continue
    set own [dict exists $delays $name]
    set low [expr {[dict get $lowest $name] - $above}]
    set high [expr {[dict get $highest $name] - $above}]
    if {$low >= $tolerance} {
      set need $low
    } elseif {$high <= -$tolerance} {
      set need $high
    } else {
      continue
    }
    set best {}
    set best_score 1.0e6
    foreach option [clock_balance::cell_options $nodes $root $name] {
      set shift [lindex $option 2]
      if {[lindex $option 1] eq "sg13g2_buf_1" && [lindex $option 0] eq "swap"} continue
      if {abs($shift) < 0.008 || $shift * $need < 0 || abs($shift) > abs($need) + $tolerance} continue
      set score [expr {$own ? abs($need - $shift) : -abs($shift)}]
      if {$score < $best_score} { set best $option; set best_score $score }
    }
    if {![llength $best]} continue
    lappend changes [list $cell {*}$best $need]
    dict set applied $name [expr {$above + [lindex $best 2]}]
  }
  set residual 0.0
  dict for {name delay} $delays {
    if {![dict exists $applied $name]} continue
    set residual [expr {$residual + max(0.0, abs($delay - [dict get $applied $name]) - $tolerance)}]
  }
  return [list $changes $residual]
}

# Plan every core_clk branch and make the changes once every cell is chosen, so that the tree read
# while planning stays whole. Two further ways were tried and dropped (runs, Release 1.4, The clock
# schedule): moving a branch wider than the window as a whole with its parts moved back, and a search
# over all of a branch's choices at once; both planned large changes that the wires did not follow.
proc build {delays tolerance} {
  set changes {}
  foreach branch [clock_branches::branches core_clk] {
    set root [lindex $branch 0]
    if {[clock_branches::is_sink $root]} continue
    set nodes [clock_balance::subtree $root]
    lassign [plan_parts $root $nodes $delays $tolerance] plan residual
    foreach change $plan {
      puts [format "clock_schedule.tcl: %s %s %s, about %+.3f ns of %+.3f ns wanted" [[lindex $change 0] getName] {*}[lrange $change 1 4]]
    }
    lappend changes {*}$plan
  }
  clock_balance::make_changes $changes
  return [llength $changes]
}

# The span of the core_clk sinks outside the offsets, as {first last}
proc span {scene offsets} {
  set times [clock_branches::arrivals $scene]
  set values {}
  dict for {pin group} [sink_groups] {
    if {[dict exists $times $pin] && ![dict exists $offsets $pin]} { lappend values [dict get $times $pin] }
  }
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  puts [format "clock_schedule.tcl: %d core_clk sinks outside the offsets from %.3f to %.3f ns, skew %.3f ns" \
    [llength $values] $first $last [expr {$last - $first}]]
  return [list $first $last]
}

# One round: plan and build. Returns the number of changes.
proc round {scene direction width margin tolerance offsets} {
  set clock_balance::routed 1
  clock_branches::keep_network 0
  span $scene $offsets
  set planned [plan $scene $direction $width $margin $offsets]
  if {![llength $planned]} {
    puts "clock_schedule.tcl: no setup floor from -0.1 ns fits a window of $width ns"
    return 0
  }
  lassign $planned floor low delays
  set moved 0
  dict for {group delay} $delays { if {abs($delay) >= $tolerance} { incr moved } }
  puts "clock_schedule.tcl: $moved of [dict size $delays] groups want a change of at least $tolerance ns"
  return [build $delays $tolerance]
}
}
