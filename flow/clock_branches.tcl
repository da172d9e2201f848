# Branches of the clock trees

namespace eval clock_branches {

# A branch starts at a clock gate or at a tap off the trunk, whose input net carries the trunk's
# non-default rule, and ends at the register and macro clock pins below it
proc is_trunk {net} {
  return [expr {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"}]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
}

# Every branch of a clock port, as {root sinks}, both as odb objects
proc branches {port} {
  set block [ord::get_db_block]
  set branches {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        lappend branches [list $inst [list $iterm]]
        continue
      }
      set output [output_of $inst]
      if {$output eq "NULL"} continue
      if {[[$inst getMaster] findMTerm GCLK] eq "NULL" && [is_trunk [$output getNet]]} {
        lappend queue [$output getNet]
      } else {
        lappend branches [list $inst [sinks [$output getNet]]]
      }
    }
  }
  return $branches
}

# Register and macro clock pins below a net, through buffers
proc sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        lappend sinks $iterm
      } elseif {[set output [output_of $inst]] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $sinks
}

# Timer's name of a pin
proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Clock arrival at every register and macro clock pin in one scene, the midpoint of early and late
proc arrivals {scene} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 6 -scene $scene $pin]
    if {[regexp {\^\) r (\S+):(\S+)} $text -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
      dict set times [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $times
}

# Clock arrival at one pin, the midpoint of early and late
proc pin_time {scene pin} {
  with_output_to_variable text [list report_arrival -digits 6 -scene $scene $pin]
  if {![regexp {\^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock_branches.tcl: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Mean, lowest and highest arrival of each branch, as {root mean low high count}
proc branch_times {branches times} {
  set result {}
  foreach branch $branches {
    lassign $branch root sinks
    set values {}
    foreach iterm $sinks {
      set name [pin_name $iterm]
      if {[dict exists $times $name]} { lappend values [dict get $times $name] }
    }
    if {![llength $values]} continue
    lappend result [list $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $result
}

# One line a clock: sinks, insertion and skew, and the spread of the branch means
proc report {label scene} {
  set times [arrivals $scene]
  foreach port {core_clk ring_clk} {
    set rows [branch_times [branches $port] $times]
    set all {}
    foreach branch [branches $port] {
      foreach iterm [lindex $branch 1] {
        set name [pin_name $iterm]
        if {[dict exists $times $name]} { lappend all [dict get $times $name] }
      }
    }
    set means [lsort -real -index 1 $rows]
    set widest [lindex [lsort -real -decreasing [lmap row $rows { expr {[lindex $row 3] - [lindex $row 2]} }]] 0]
    puts [format "clock_branches.tcl: %s %s: %d sinks in %d branches, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns;\
      branch means %.3f (%s) to %.3f ns (%s), widest spread in a branch %.3f ns" $label $port [llength $all] [llength $rows] \
      [tcl::mathfunc::min {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
      [lindex $means 0 1] [[lindex $means 0 0] getName] [lindex $means end 1] [[lindex $means end 0] getName] $widest]
  }
}

# Every cell of a clock's network between its port and its sinks
proc network_cells {port} {
  set block [ord::get_db_block]
  set cells {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sink $inst] || [set output [output_of $inst]] eq "NULL"} continue
      lappend cells $inst
      lappend queue [$output getNet]
    }
  }
  return $cells
}

# Keep the clock network's cells and nets from the repairs, or free them for a change of its own
proc keep_network {flag} {
  set block [ord::get_db_block]
  set count 0
  foreach port {core_clk ring_clk} {
    [[$block findBTerm $port] getNet] setDoNotTouch $flag
    foreach cell [network_cells $port] {
      $cell setDoNotTouch $flag
      [[output_of $cell] getNet] setDoNotTouch $flag
      incr count
    }
  }
  return $count
}
}
