# Trim of the clock branches on the routed design

source [file join [file dirname [info script]] clock_balance.tcl]

namespace eval clock_balance {

# Move a new or resized cell that overlaps others to the nearest free place in its own or a nearby
# row, within 60 um. The routed trim legalizes with every other cell locked, so a cell that no
# longer fits where it stands must find a gap itself.
proc place_free {cell} {
  set block [ord::get_db_block]
  set box [$cell getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  lassign [$cell getLocation] x0 y0
  set reach [expr {60 * [$block getDbUnitsPerMicron]}]
  set best {}
  set best_cost 1e18
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set ry [$row_box yMin]
    if {abs($ry - $y0) > $reach || [$row_box xMax] < $x0 - $reach || [$row_box xMin] > $x0 + $reach} continue
    set step [[$row getSite] getWidth]
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $cell} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] >= $ry + [$row_box dy] || [$other_box yMax] <= $ry} continue
      if {[$other_box xMax] < $x0 - $reach || [$other_box xMin] > $x0 + $reach} continue
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
    set taken [lsort -integer -index 0 $taken]
    set start [expr {max([$row_box xMin], $x0 - $reach)}]
    foreach span [concat $taken [list [list [expr {min([$row_box xMax], $x0 + $reach)}] 0]]] {
      lassign $span low high
      if {$low - $start >= $width} {
        set x [expr {min(max($x0, $start), $low - $width)}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $step - 1) / $step) * $step}]
        if {$x + $width <= $low} {
          set cost [expr {abs($x - $x0) + abs($ry - $y0)}]
          if {$cost < $best_cost} { set best [list $x $ry [$row getOrient]]; set best_cost $cost }
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  if {![llength $best]} { error "clock_balance.tcl: no free place within 60 um for [$cell getName]" }
  lassign $best x y orient
  $cell setOrient $orient
  $cell setLocation $x $y
}

# The clock window: fit every sink of a clock into one window on the routed design. The branch trim
# brings each branch's mean to the clock's mean, but a branch whose registers spread over a wide
# area keeps its far leaves off by more than the skew bound allows. The window stands where the
# sinks need the least moving, the registers of critical pairs weighing ten times. Each branch is
# planned from its root down: a clock cell whose sinks leave the window on one side alone takes the
# change that brings them nearest to it, a new size, the removal of a balance cell, or a cell ahead
# of it, by the fitted lines. For a branch wider than the window, each change of a cell that carries
# the whole branch is tried first with the plan of its parts, and the plan that leaves the sinks
# least outside is kept. The setup guards refuse a change that would take a register's setup below
# them on the paths that it starts (a later clock) or ends (an earlier one), and the pair loss
# drops changes that take more than it from a pair of registers with under 0.1 ns. Cells that clock
# a macro stay as they are. The window was tried as a fourth attempt at the core skew: it met the
# bound only at a cost in setup that sign-off's goal can't take (runs, Release 1.4, The clock
# window), so the release flow runs no round of it.
# The size-1 buffer's slow-corner line, fitted as the others
dict set models sg13g2_buf_1 {0.133 4.40 0.0021 0.025 6.00}

set window_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set window_inserts {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set window_chain {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The clock cells below a root, as a dict of cell name to {cell parent sinks-below own-sinks}, the
# sinks named by their pins
proc subtree {root} {
  set nodes {}
  set stack [list [list $root ""]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item cell parent
    set output [clock_branches::output_of $cell]
    if {$output eq "NULL"} continue
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_branches::is_sink $inst]} {
        lappend pins [clock_branches::pin_name $iterm]
      } else {
        lappend stack [list $inst [$cell getName]]
      }
    }
    dict set nodes [$cell getName] [list $cell $parent $pins]
  }
  # Give each cell every sink below it
  set below {}
  dict for {name entry} $nodes {
    set up $name
    while {$up ne ""} {
      dict lappend below $up {*}[lindex $entry 2]
      set up [lindex [dict get $nodes $up] 1]
    }
  }
  set result {}
  dict for {name entry} $nodes {
    dict set result $name [list [lindex $entry 0] [lindex $entry 1] [expr {[dict exists $below $name] ? [dict get $below $name] : {}}] \
      [lindex $entry 2]]
  }
  return $result
}

# Setup slack at the slow corner of the paths that a register starts and ends, in the main mode
set slack_cache {}
proc register_slacks {cell} {
  variable slack_cache
  set key [$cell getName]
  if {[dict exists $slack_cache $key]} { return [dict get $slack_cache $key] }
  set start 1.0e6
  set end 1.0e6
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [string map {\\ {}} [$cell getName]]]]] {
    set value [get_property $pin slack_max]
    if {![string is double -strict $value]} continue
    set direction [get_property $pin direction]
    set name [get_property $pin lib_pin_name]
    if {$direction eq "output"} {
      set start [expr {min($start, $value)}]
    } elseif {$name ni {CLK}} {
      set end [expr {min($end, $value)}]
    }
  }
  dict set slack_cache $key [list $start $end]
  return [list $start $end]
}

# The window's low edge where the sinks need the least moving, in steps of 5 ps
proc window_low {values width {weights {}}} {
  if {![llength $weights]} { set weights [lrepeat [llength $values] 1.0] }
  set sorted [lsort -real $values]
  set best [lindex $sorted 0]
  set best_cost 1.0e18
  for {set low [lindex $sorted 0]} {$low + $width <= [lindex $sorted end] + 1e-9} {set low [expr {$low + 0.005}]} {
    set cost 0.0
    foreach value $values weight $weights {
      if {$value < $low} { set cost [expr {$cost + $weight * ($low - $value)}] }
      if {$value > $low + $width} { set cost [expr {$cost + $weight * ($value - $low - $width)}] }
    }
    if {$cost < $best_cost} { set best $low; set best_cost $cost }
  }
  return $best
}

# The changes that one clock cell can make, as {kind master shift}: a new size, the removal of a
# balance cell, or a cell ahead of it, with the shift of its sinks by the fitted lines
proc cell_options {nodes root name} {
  variable window_masters; variable window_inserts; variable window_chain
  lassign [dict get $nodes $name] cell parent
  set master [[$cell getMaster] getName]
  set load [load_of [clock_branches::output_of $cell]]
  set parent_master [expr {$parent eq "" ? [[$root getMaster] getName] : [[[lindex [dict get $nodes $parent] 0] getMaster] getName]}]
  set options {}
  set chain [string match clock_balance_* $name]
  set pool [expr {$chain ? $window_chain : $window_masters}]
  if {$master in $pool} {
    foreach other $pool {
      if {$other eq $master || ![slew_ok $other $load]} continue
      lappend options [list swap $other [expr {[delay $other $load] - [delay $master $load] + [slope $parent_master] * ([input_cap $other] - [input_cap $master])}]]
    }
  }
  if {$chain} {
    lappend options [list remove {} [expr {-[delay $master $load] + [slope $parent_master] * ($load - [input_cap $master])}]]
  }
  set inner [expr {[input_cap $master] + 0.002}]
  foreach other $window_inserts {
    if {![slew_ok $other $inner]} continue
    lappend options [list insert $other [expr {[delay $other $inner] + [slope $parent_master] * ([input_cap $other] - [input_cap $master])}]]
  }
  return $options
}

# Whether a shift of a cell's registers keeps their setup: a later clock must leave the paths that
# a register starts above the start guard, an earlier one the paths that it ends above the end
# guard, unless the register starts with the room that the timing ECO's lending needs to make up
# the difference. Returns "" or the reason for refusing.
proc guard_refusal {pins shift start_guard end_guard} {
  set block [ord::get_db_block]
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "clock_balance.tcl: no register [file dirname $pin]" }
    if {[[$inst getMaster] isBlock]} { return "$pin clocks a macro" }
    lassign [register_slacks $inst] start end
    if {$shift > 0 && $start < 1.0e6 && $start - $shift < $start_guard} {
      return "$pin starts a path with [format %.3f $start] ns"
    }
    if {$shift < 0 && $end < 1.0e6 && $end + $shift < $end_guard && $start - ($end_guard - $end - $shift) < $start_guard + 0.05} {
      return "$pin ends a path with [format %.3f $end] ns and starts one with [format %.3f $start] ns"
    }
  }
  return ""
}

# The cells below a root in top-down order, each after its parent
proc top_down {root nodes} {
  set order [list [$root getName]]
  set children {}
  dict for {name entry} $nodes { if {[lindex $entry 1] ne ""} { dict lappend children [lindex $entry 1] $name } }
  for {set i 0} {$i < [llength $order]} {incr i} {
    set name [lindex $order $i]
    if {[dict exists $children $name]} { lappend order {*}[dict get $children $name] }
  }
  return $order
}

# Make planned changes, each {cell kind master ...}: a new size, the removal of a balance cell, or
# a cell ahead of it, with each new or resized cell put in the nearest gap
proc make_changes {changes} {
  foreach change $changes {
    lassign $change cell kind master
    switch $kind {
      swap {
        $cell setDoNotTouch 0
        $cell swapMaster [[ord::get_db] findMaster $master]
        place_free $cell
      }
      remove { remove_cell $cell }
      insert { foreach new [insert_above $cell $master] { place_free $new } }
    }
  }
}

# Plan the cells below a branch's root from the top down, each cell seeing the shifts chosen above
# it, with the whole branch first moved by a given shift. Returns {changes residual}, the residual
# being the sum of the distances by which the sinks still leave the window by the fitted lines.
proc plan_branch {root nodes times low high start_guard end_guard base skip} {
  set order [top_down $root $nodes]
  set shifted [dict create [$root getName] $base]
  set changes {}
  foreach name [lrange $order 1 end] {
    lassign [dict get $nodes $name] cell parent pins
    set above [dict get $shifted $parent]
    dict set shifted $name $above
    if {$name eq $skip} continue
    set ts [lmap pin $pins { expr {[dict exists $times $pin] ? [dict get $times $pin] + $above : [continue]} }]
    if {![llength $ts]} continue
    set first [tcl::mathfunc::min {*}$ts]
    set last [tcl::mathfunc::max {*}$ts]
    # A cell moves only when its sinks leave the window on one side alone
    if {$first < $low && $last <= $high} {
      set need [expr {$low - $first}]
      set room [expr {$high - $last}]
    } elseif {$last > $high && $first >= $low} {
      set need [expr {$high - $last}]
      set room [expr {$low - $first}]
    } else {
      continue
    }
    set aim [expr {$need > 0 ? min($need + 0.01, $room) : max($need - 0.01, $room)}]
    # The option nearest the aim that stays on its side of the room and gains at least 8 ps
    set best {}
    set best_error 1.0e6
    foreach option [cell_options $nodes $root $name] {
      set shift [lindex $option 2]
      if {$need > 0 && ($shift <= 0.008 || $shift > $room + 0.005)} continue
      if {$need < 0 && ($shift >= -0.008 || $shift < $room - 0.005)} continue
      set error [expr {abs($shift - $aim)}]
      if {$error < $best_error} { set best $option; set best_error $error }
    }
    if {![llength $best]} continue
    if {[guard_refusal $pins [lindex $best 2] $start_guard $end_guard] ne ""} continue
    lappend changes [list $cell {*}$best]
    dict set shifted $name [expr {$above + [lindex $best 2]}]
  }
  # Each sink once, at the shift of its own driver
  set residual 0.0
  dict for {name entry} $nodes {
    foreach pin [lindex $entry 3] {
      if {![dict exists $times $pin]} continue
      set t [expr {[dict get $times $pin] + [dict get $shifted $name]}]
      set residual [expr {$residual + max(0.0, $low - $t) + max(0.0, $t - $high)}]
    }
  }
  return [list $changes $residual]
}

# Critical register pairs of the main mode at the slow corner, as {launch capture slack} with the
# registers by their timer names: every path with less than 0.3 ns, the worst 64 to each end, since
# an end such as a counter flag has a path from each of the 64 state registers
proc critical_pairs {} {
  set pairs {}
  foreach path [find_timing_paths -path_delay max -slack_max 0.3 -group_path_count 30000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    if {[catch {get_cells -of_objects $from} launch] || [catch {get_cells -of_objects $to} capture]} continue
    if {![llength $launch] || ![llength $capture]} continue
    set key "[get_full_name $launch] [get_full_name $capture]"
    if {![dict exists $pairs $key] || $slack < [dict get $pairs $key]} { dict set pairs $key $slack }
  }
  return $pairs
}

# Drop planned changes until no critical pair below the floor loses more than the given loss, by the
# planned shift of each register's clock: of the changes that reach such a pair, the one that moves
# its registers furthest goes first. Returns the plans with the changes kept.
proc keep_pairs {plans pairs loss floor} {
  while {1} {
    # Each register's shift, from the changes of every branch plan, summed down the tree
    set shift {}
    foreach plan $plans {
      lassign $plan nodes changes
      set own {}
      foreach change $changes { dict set own [[lindex $change 0] getName] [lindex $change 3] }
      dict for {name entry} $nodes {
        if {![dict exists $own $name]} continue
        foreach pin [lindex $entry 2] {
          set register [file dirname $pin]
          dict set shift $register [expr {([dict exists $shift $register] ? [dict get $shift $register] : 0.0) + [dict get $own $name]}]
        }
      }
    }
    set worst ""
    set worst_slack 1.0e6
    dict for {key slack} $pairs {
      lassign $key launch capture
      set moved [expr {([dict exists $shift $capture] ? [dict get $shift $capture] : 0.0) - ([dict exists $shift $launch] ? [dict get $shift $launch] : 0.0)}]
      set after [expr {$slack + $moved}]
      if {$moved < -$loss && $after < $floor && $after < $worst_slack} { set worst $key; set worst_slack $after }
    }
    if {$worst eq ""} { return $plans }
    # The change whose shift reaches this pair's registers with the largest size
    lassign $worst launch capture
    set drop {}
    set drop_size 0.0
    set index 0
    foreach plan $plans {
      lassign $plan nodes changes
      foreach change $changes {
        set name [[lindex $change 0] getName]
        set reaches 0
        foreach pin [lindex [dict get $nodes $name] 2] {
          if {[file dirname $pin] eq $launch || [file dirname $pin] eq $capture} { set reaches 1; break }
        }
        if {!$reaches} continue
        if {abs([lindex $change 3]) > $drop_size} { set drop [list $index $change]; set drop_size [expr {abs([lindex $change 3])}] }
      }
      incr index
    }
    if {![llength $drop]} { return $plans }
    lassign $drop index change
    puts [format "clock_balance.tcl: window, %s %s %s dropped, since %s to %s would keep %.3f ns" [[lindex $change 0] getName] \
      [lindex $change 1] [lindex $change 2] $launch $capture $worst_slack]
    lassign [lindex $plans $index] nodes changes
    set at [lsearch -exact $changes $change]
    lset plans $index [list $nodes [lreplace $changes $at $at]]
  }
}

proc fit_window {scene width start_guard end_guard pair_loss} {
  variable routed; variable slack_cache
  set slack_cache {}
  set pairs [critical_pairs]
  puts "clock_balance.tcl: window, [dict size $pairs] register pairs with less than 0.3 ns of setup"
  set plans {}
  set routed 1
  clock_branches::keep_network 0
  set times [clock_branches::arrivals $scene]
  foreach port {core_clk ring_clk} {
    set branches [clock_branches::branches $port]
    # The registers of the critical pairs weigh ten times in the window's place, since moving them
    # costs setup
    set critical {}
    dict for {key slack} $pairs { if {$slack < 0.1} { foreach register $key { dict set critical $register 1 } } }
    set values {}
    set weights {}
    foreach branch $branches {
      foreach iterm [lindex $branch 1] {
        set name [clock_branches::pin_name $iterm]
        if {![dict exists $times $name]} continue
        lappend values [dict get $times $name]
        lappend weights [expr {[dict exists $critical [file dirname $name]] ? 10.0 : 1.0}]
      }
    }
    set low [window_low $values $width $weights]
    set high [expr {$low + $width}]
    set outside 0
    foreach value $values { if {$value < $low || $value > $high} { incr outside } }
    puts [format "clock_balance.tcl: %s window %.3f to %.3f ns, %d of %d sinks outside" $port $low $high $outside [llength $values]]
    foreach branch $branches {
      set root [lindex $branch 0]
      if {[clock_branches::is_sink $root]} continue
      set nodes [subtree $root]
      lassign [plan_branch $root $nodes $times $low $high $start_guard $end_guard 0.0 ""] best residual
      set before $residual
      set choice "none"
      # A branch whose sinks spread wider than the window may fit only when the whole branch moves
      # and its parts move back: try each change of a cell that carries every sink of the branch
      set all [llength [lindex [dict get $nodes [$root getName]] 2]]
      dict for {name entry} $nodes {
        if {$name eq [$root getName] || [llength [lindex $entry 2]] != $all} continue
        foreach option [cell_options $nodes $root $name] {
          set shift [lindex $option 2]
          if {abs($shift) < 0.008} continue
          lassign [plan_branch $root $nodes $times $low $high $start_guard $end_guard $shift $name] plan left
          if {$left < $residual - 0.01 && [guard_refusal [lindex $entry 2] $shift $start_guard $end_guard] eq ""} {
            set best [concat [list [list [lindex $entry 0] {*}$option]] $plan]
            set residual $left
            set choice "$name [lindex $option 0] [lindex $option 1] [format %+.3f $shift]"
          }
        }
      }
      if {![llength $best]} continue
      puts [format "clock_balance.tcl: window, branch %s, %d changes, residual %.3f ns from %.3f ns, branch move %s" \
        [$root getName] [llength $best] $residual $before $choice]
      foreach change $best {
        lassign $change cell kind master shift
        puts [format "clock_balance.tcl: window,   %s %s %s, about %+.3f ns" [$cell getName] $kind $master $shift]
      }
      lappend plans [list $nodes $best]
    }
  }
  set changes {}
  foreach plan [keep_pairs $plans $pairs $pair_loss 0.1] { lappend changes {*}[lindex $plan 1] }
  # Make the changes once every cell is chosen, so that the tree read above stays whole
  make_changes $changes
  return [llength $changes]
}

# Put a cell right ahead of a clock cell's input
proc insert_above {cell master} {
  set block [ord::get_db_block]
  set input [$cell findITerm A]
  set net [$input getNet]
  lassign [$cell getLocation] x y
  while {[$block findInst [set name "clock_balance_[incr ::clock_balance::count]"]] ne "NULL"} {}
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  set below [odb::dbNet_create $block "${name}_out"]
  $input disconnect
  $input connect $below
  [$new findITerm A] connect $net
  [$new findITerm X] connect $below
  return [list $new]
}

# Write every clock cell below the branch roots with its size and the span of its sinks, one line a
# cell, so that the rounds of the trim can be read against each other
proc write_nodes {scene file} {
  set times [clock_branches::arrivals $scene]
  set channel [open $file w]
  puts $channel "clock\tbranch\tcell\tparent\tmaster\tx_um\ty_um\tsinks\tfirst_ns\tmean_ns\tlast_ns"
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach port {core_clk ring_clk} {
    foreach branch [clock_branches::branches $port] {
      set root [lindex $branch 0]
      if {[clock_branches::is_sink $root]} continue
      dict for {name entry} [subtree $root] {
        lassign $entry cell parent pins
        set ts [lmap pin $pins { expr {[dict exists $times $pin] ? [dict get $times $pin] : [continue]} }]
        if {![llength $ts]} continue
        lassign [$cell getLocation] x y
        puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%d\t%.4f\t%.4f\t%.4f" $port [$root getName] $name $parent \
          [[$cell getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $ts] \
          [tcl::mathfunc::min {*}$ts] [expr {[tcl::mathop::+ {*}$ts] / [llength $ts]}] [tcl::mathfunc::max {*}$ts]]
      }
    }
  }
  close $channel
}

# Trim on the routed design: bring every branch to its clock's mean insertion, which keeps the mean
# where it is. The leaves are evened within their branches first, and the chains then change one cell
# each. The clock network is left free of dont_touch, so that the caller can legalize the new and
# resized cells beside their old places, and must keep it again after that.
proc trim {scene threshold} {
  variable tolerance; variable routed
  set routed 1
  clock_branches::keep_network 0
  set saved $tolerance
  set tolerance $threshold
  set evened [even_leaves $scene]
  set times [clock_branches::arrivals $scene]
  set targets {}
  foreach port {core_clk ring_clk} {
    set values {}
    foreach branch [clock_branches::branches $port] {
      foreach iterm [lindex $branch 1] {
        set name [clock_branches::pin_name $iterm]
        if {[dict exists $times $name]} { lappend values [dict get $times $name] }
      }
    }
    dict set targets $port [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock_balance.tcl: %s trim target %.3f ns, the clock's mean insertion" $port [dict get $targets $port]]
  }
  lassign [adjust $scene $targets] changed worst
  set tolerance $saved
  puts [format "clock_balance.tcl: trim, %d leaf buffers resized, largest branch error %.3f ns, %d chains changed" $evened $worst $changed]
  return [expr {$evened + $changed}]
}
}
