# Balance of the clock branches

source [file join [file dirname [info script]] clock_branches.tcl]

namespace eval clock_balance {

# Delay cells below each branch's root, so that every branch reaches the common target: the mean
# insertion of the latest branch. They stand below the clock gates, where they switch only while the
# gate is open. The cells of the last stage share one footprint, so that a trim after routing can swap
# them in place.
set trim_masters {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set nominal {sg13g2_buf_2 0.170 sg13g2_buf_4 0.190 sg13g2_dlygate4sd1_1 0.280 sg13g2_dlygate4sd2_1 0.360 sg13g2_dlygate4sd3_1 0.650}
set tolerance 0.012
set routed 0

# Slow corner's delay and output slew of each cell as lines in its load, {delay intercept ns, delay
# slope ns/pF, input pF, slew intercept ns, slew slope ns/pF}, fitted to the library's tables at an
# input slew of 0.15 ns between 5 and 50 fF
set models {
  sg13g2_buf_2 {0.149 2.40 0.0025 0.027 2.89} sg13g2_buf_4 {0.180 1.29 0.0035 0.034 1.42}
  sg13g2_buf_8 {0.150 0.62 0.0080 0.027 0.73} sg13g2_buf_16 {0.150 0.31 0.0159 0.028 0.36}
  sg13g2_dlygate4sd1_1 {0.240 4.47 0.0014 0.020 6.10} sg13g2_dlygate4sd2_1 {0.320 4.50 0.0014 0.024 6.04}
  sg13g2_dlygate4sd3_1 {0.610 4.90 0.0014 0.040 5.96} sg13g2_slgcp_1 {0.165 4.40 0.0030 0.026 6.02}
}

# Slew that a change may leave at the slow corner, so that the clock pins keep sign-off's 150 ps at
# the typical corner
set slew_limit 0.18
proc slew_ok {master load} {
  variable models; variable slew_limit
  if {![dict exists $models $master]} { return 0 }
  lassign [dict get $models $master] - - - intercept slope
  return [expr {$intercept + $slope * $load <= $slew_limit}]
}
proc delay {master load} {
  variable models
  if {![dict exists $models $master]} { return 0.0 }
  lassign [dict get $models $master] intercept slope
  return [expr {$intercept + $slope * $load}]
}
proc input_cap {master} {
  variable models
  return [expr {[dict exists $models $master] ? [lindex [dict get $models $master] 2] : 0.003}]
}
proc slope {master} {
  variable models
  return [expr {[dict exists $models $master] ? [lindex [dict get $models $master] 1] : 0.0}]
}

# Capacitance that an output drives, wire and pins, in pF
proc load_of {iterm} {
  set name [clock_branches::pin_name $iterm]
  set load [get_property [get_nets -of_objects [get_pins $name]] capacitance]
  return [expr {[string is double -strict $load] ? $load : 0.01}]
}

# Cells whose delays add up nearest to a time, from the nominal delays
proc chain_for {time} {
  variable nominal
  set chain {}
  while {$time > 0.75} {
    lappend chain sg13g2_dlygate4sd3_1
    set time [expr {$time - 0.65}]
  }
  set best {}
  set best_error [expr {abs($time)}]
  foreach first [dict keys $nominal] {
    set error [expr {abs($time - [dict get $nominal $first])}]
    if {$error < $best_error} { set best [list $first]; set best_error $error }
    foreach second [dict keys $nominal] {
      set error [expr {abs($time - [dict get $nominal $first] - [dict get $nominal $second])}]
      if {$error < $best_error} { set best [list $first $second]; set best_error $error }
    }
  }
  return [lsort -command {apply {{a b} { expr {[string match *buf* $a] - [string match *buf* $b]} }}} [concat $chain $best]]
}

# Put a chain of cells right below a branch's root
proc insert_chain {root masters} {
  set block [ord::get_db_block]
  set output [clock_branches::output_of $root]
  lassign [$root getLocation] x y
  set cells {}
  foreach master $masters {
    set net [$output getNet]
    while {[$block findInst [set name "clock_balance_[incr ::clock_balance::count]"]] ne "NULL"} {}
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set below [odb::dbNet_create $block "${name}_out"]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $below
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $below
    lappend cells $cell
    set output [$cell findITerm X]
  }
  return $cells
}
set count 0

# The balance cells of a branch: the chain of single-load cells right below its root
proc chain_of {root} {
  set cells {}
  set output [clock_branches::output_of $root]
  while {1} {
    set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set cell [[lindex $loads 0] getInst]
    if {![string match clock_balance_* [$cell getName]]} break
    lappend cells $cell
    set output [clock_branches::output_of $cell]
  }
  return $cells
}

# The buffer at the top of a branch's leaves, below its chain, if it has one
proc top_of {root} {
  set chain [chain_of $root]
  set output [clock_branches::output_of [expr {[llength $chain] ? [lindex $chain end] : $root}]]
  set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { return {} }
  set cell [[lindex $loads 0] getInst]
  return [expr {[string match clock_leaf_* [$cell getName]] ? $cell : {}}]
}

# Measure every branch of both clocks in one scene, as {root mean}
proc branch_means {scene} {
  set times [clock_branches::arrivals $scene]
  set rows {}
  foreach port {core_clk ring_clk} {
    foreach row [clock_branches::branch_times [clock_branches::branches $port] $times] {
      lappend rows $port [lindex $row 0] [lindex $row 1]
    }
  }
  return $rows
}

# Even out the leaves within each branch: a leaf buffer whose registers arrive off the branch's mean
# by more than the tolerance takes the size that brings them nearest to it
set leaf_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
proc even_leaves {scene} {
  variable leaf_masters; variable tolerance
  set times [clock_branches::arrivals $scene]
  set changed 0
  foreach port {core_clk ring_clk} {
    foreach branch [clock_branches::branches $port] {
      set leaves {}
      set all {}
      foreach iterm [lindex $branch 1] {
        set name [clock_branches::pin_name $iterm]
        if {![dict exists $times $name]} continue
        set driver NULL
        foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni $leaf_masters} continue
        dict lappend leaves $driver [dict get $times $name]
        lappend all [dict get $times $name]
      }
      if {[dict size $leaves] < 2} continue
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      dict for {leaf values} $leaves {
        set error [expr {$mean - [tcl::mathop::+ {*}$values] / [llength $values]}]
        if {abs($error) < $tolerance} continue
        set name [[$leaf getMaster] getName]
        set load [load_of [clock_branches::output_of $leaf]]
        set best ""
        set best_error [expr {abs($error) - $tolerance}]
        foreach master $leaf_masters {
          if {![slew_ok $master $load]} continue
          set left [expr {abs($error - ([delay $master $load] - [delay $name $load]))}]
          if {$left < $best_error} { set best $master; set best_error $left }
        }
        if {$best eq ""} continue
        set kept [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        $leaf swapMaster [[ord::get_db] findMaster $best]
        $leaf setDoNotTouch $kept
        if {$::clock_balance::routed} { place_free $leaf }
        incr changed
      }
    }
  }
  return $changed
}

# Take a balance cell out of its chain
proc remove_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# Targets of both clocks: the mean insertion of each clock's latest branch
proc targets {rows} {
  set targets {}
  foreach {port root mean} $rows {
    if {![dict exists $targets $port] || $mean > [dict get $targets $port]} { dict set targets $port $mean }
  }
  return $targets
}

# One round of changes: for each branch off its target, the one change to its chain that leaves the
# least error by the nominal delays, if it gains. A dict of root names to targets of their own limits
# the round to those branches. Returns {changes largest_error}.
proc adjust {scene targets {swap_only 0} {roots {}}} {
  variable masters; variable tolerance; variable trim_masters
  set changed 0
  set worst 0.0
  foreach {port root mean} [branch_means $scene] {
    if {[dict size $roots]} {
      if {![dict exists $roots [$root getName]]} continue
      set error [expr {[dict get $roots [$root getName]] - $mean}]
    } else {
      set error [expr {[dict get $targets $port] - $mean}]
    }
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) < $tolerance} continue
    set chain [chain_of $root]
    set best {}
    set best_error [expr {abs($error) - $tolerance}]
    set driver [[$root getMaster] getName]
    set top [top_of $root]
    set tap [expr {[string match sg13g2_buf_* $driver] ? $root : {}}]
    foreach cell [concat $tap $chain $top] {
      set name [[$cell getMaster] getName]
      set load [load_of [clock_branches::output_of $cell]]
      set choices [expr {$swap_only ? $trim_masters : $masters}]
      if {$cell eq $top || $cell eq $tap} {
        if {$swap_only} continue
        set choices {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
      }
      if {!$swap_only || $name in $trim_masters} {
        foreach master $choices {
          if {![slew_ok $master $load]} continue
          set change [expr {[delay $master $load] - [delay $name $load] + [slope $driver] * ([input_cap $master] - [input_cap $name])}]
          set left [expr {abs($error - $change)}]
          if {$left < $best_error} { set best [list swap $cell $master]; set best_error $left }
        }
      }
      set change [expr {-[delay $name $load] + [slope $driver] * ($load - [input_cap $name])}]
      set left [expr {abs($error - $change)}]
      if {!$swap_only && $cell ne $top && $cell ne $tap && $left < $best_error} { set best [list remove $cell]; set best_error $left }
      set driver $name
    }
    if {!$swap_only} {
      set load [load_of [clock_branches::output_of $root]]
      set root_master [[$root getMaster] getName]
      foreach master {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
        set change [expr {[delay $master $load] - [slope $root_master] * ($load - [input_cap $master])}]
        set left [expr {abs($error - $change)}]
        if {$left < $best_error} { set best [list add $master]; set best_error $left }
      }
    }
    switch [lindex $best 0] {
      swap {
        set cell [lindex $best 1]
        set kept [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $cell swapMaster [[ord::get_db] findMaster [lindex $best 2]]
        $cell setDoNotTouch $kept
        if {$::clock_balance::routed} { place_free $cell }
      }
      remove { remove_cell [lindex $best 1] }
      add {
        foreach cell [insert_chain $root [list [lindex $best 1]]] {
          if {$::clock_balance::routed} { place_free $cell }
        }
      }
      default continue
    }
    incr changed
  }
  return [list $changed $worst]
}

# Bring each branch to its clock's target: chains from the nominal delays first, then rounds that
# change one cell of a chain by the measured error, each legalized
proc balance {scene rounds} {
  for {set round 1} {$round <= 2} {incr round} {
    set changed [even_leaves $scene]
    detailed_placement
    estimate_parasitics -placement
    puts "clock_balance.tcl: leaves evened within their branches, round $round, $changed leaf buffers resized"
  }
  set rows [branch_means $scene]
  set targets [targets $rows]
  dict for {port target} $targets {
    puts [format "clock_balance.tcl: %s target %.3f ns, the mean insertion of its latest branch" $port $target]
  }
  set inserted 0
  foreach {port root mean} $rows {
    set need [expr {[dict get $targets $port] - $mean}]
    if {$need < $::clock_balance::tolerance} continue
    incr inserted [llength [insert_chain $root [chain_for $need]]]
  }
  puts "clock_balance.tcl: $inserted balance cells inserted"
  for {set round 1} {$round <= $rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    lassign [adjust $scene $targets] changed worst
    puts [format "clock_balance.tcl: round %d, largest error %.3f ns, %d chains changed" $round $worst $changed]
    if {!$changed} break
  }
  detailed_placement
  estimate_parasitics -placement
  return $targets
}

}
