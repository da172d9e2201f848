# Reset distribution trees

# The flow sources this inside a procedure of its own, so the settings live in a namespace
namespace eval reset_tree {

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Each reset leaves its synchronizer through the scan-mode mux and reaches every register of its
# domain. Left to the repairs, the core reset's net of about 5,100 pins became chains of up to 30
# buffers in series. Here each is rebuilt once as a tree of fanout 8 whose levels are placed at the
# centres of their sinks, and its nets are kept from later repairs.
set fanout 8
set wire_cap_per_um 0.00015
set buffer_sizes {{sg13g2_buf_2 0.030} {sg13g2_buf_4 0.070} {sg13g2_buf_8 0.150} {sg13g2_buf_16 1.0}}

# Take the pin and repeater helpers that the write data tree uses too
source [file join [file dirname [info script]] repeaters.tcl]
namespace import ::repeaters::pin_point ::repeaters::add_repeaters

# Split a list of {x y item} into groups of at most fanout members, by halving along the longer side
proc split_points {points groups} {
  variable fanout
  if {$groups <= 1} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set count [llength $points]
  set first_groups [expr {$groups / 2}]
  set second_groups [expr {$groups - $first_groups}]
  set first [expr {round(double($count) * $first_groups / $groups)}]
  set first [expr {max($first, $count - $fanout * $second_groups)}]
  set first [expr {min($first, $fanout * $first_groups)}]
  return [concat [split_points [lrange $points 0 $first-1] $first_groups] \
                 [split_points [lrange $points $first end] $second_groups]]
}

# Pick the smallest buffer whose share of the estimated load is met
proc buffer_for {group} {
  variable wire_cap_per_um; variable buffer_sizes; variable dbu
  set xs [lmap point $group {lindex $point 0}]
  set ys [lmap point $group {lindex $point 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set load [expr {1.5 * $span * $wire_cap_per_um}]
  foreach point $group { set load [expr {$load + [lindex $point 3]}] }
  foreach size $buffer_sizes {
    lassign $size master limit
    if {$load <= $limit} { return $master }
  }
  return [lindex $buffer_sizes end 0]
}

# Input capacitance of a sink at the slow corner, from the library
set pin_caps {RESET_B 0.0048 sg13g2_buf_2 0.0025 sg13g2_buf_4 0.0035 sg13g2_buf_8 0.0080 sg13g2_buf_16 0.0159}
proc pin_cap {iterm} {
  variable pin_caps
  set master [[$iterm getInst] getMaster]
  foreach key [list [$master getName] [[$iterm getMTerm] getName]] {
    if {[dict exists $pin_caps $key]} { return [dict get $pin_caps $key] }
  }
  return 0.005
}

# Collect the sinks below a net through buffers, and the buffers themselves
proc reset_sinks {net} {
  set sinks {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# Drive each sink that lies far from its buffer through repeaters spaced along the way, since a
# wire of over 500 um from one driver takes over a nanosecond at the slow corner. At 450 um the
# repair warned that switching neighbours could move a repeater's net by 0.73 of the supply ahead of
# the reset pins, so the spacing is 300 um.
set repeater_spacing 300.0
set repeater_master sg13g2_buf_8
set repeater_count 0

# Build one tree below the root net
proc build_reset_tree {root_net name} {
  variable block; variable fanout; variable created
  variable repeater_master; variable repeater_spacing; variable repeater_count
  lassign [reset_sinks $root_net] sinks buffers
  if {[llength $sinks] < 2 * $fanout} {
    puts "reset_tree.tcl: $name has [llength $sinks] sinks, left as it is"
    return
  }

  # Take the old buffering out
  foreach iterm $sinks { $iterm disconnect }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $root_net} { odb::dbNet_destroy $output }
  }

  # Group the sinks level by level, from the registers up to one buffer at the root
  set points [lmap iterm $sinks { concat [pin_point $iterm] [list $iterm [pin_cap $iterm]] }]
  set level 0
  set count 0
  set masters {}
  set created {}
  set tree_nets [list $root_net]
  while {1} {
    incr level
    set groups [split_points $points [expr {([llength $points] + $fanout - 1) / $fanout}]]
    set next {}
    foreach group $groups {
      set master [buffer_for $group]
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      set buffer_name "${name}_tree_${level}_$count"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${buffer_name}_out"]
      [$buffer findITerm X] connect $net
      foreach point $group { [lindex $point 2] connect $net }
      lappend created $buffer $net
      lappend tree_nets $net
      dict incr masters $master
      incr count
      lappend next [list $x $y [$buffer findITerm A] [pin_cap [$buffer findITerm A]]]
    }
    set points $next
    if {[llength $points] == 1} break
  }

  # Put the top buffer beside the mux, so that the mux drives one short wire and the buffer the long ones
  set top [[lindex $points 0 2] getInst]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_point $iterm] x y
      $top setLocation $x $y
    }
  }
  [lindex $points 0 2] connect $root_net
  set repeaters 0
  foreach net $tree_nets {
    foreach repeater [add_repeaters $net $name $repeater_master $repeater_spacing repeater_count] {
      lappend created $repeater [[$repeater findITerm X] getNet]
      incr repeaters
    }
  }
  foreach object $created { $object setDoNotTouch 1 }
  set summary [join [lmap {master number} $masters {format "%d %s" $number $master}] ", "]
  puts "reset_tree.tcl: $name, [llength $sinks] sinks below $level levels of buffers ($summary), $repeaters repeaters, [llength $buffers] old buffers removed"
}

# Find each synchronizer's scan-mode mux and build its tree
foreach domain {core ring} {
  set stage [$block findNet "u_${domain}_reset_sync.second_stage"]
  if {$stage eq "NULL"} { utl::error FLW 941 "reset_tree.tcl: no net u_${domain}_reset_sync.second_stage" }
  set root NULL
  foreach iterm [$stage getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
      set root [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$root eq "NULL"} { utl::error FLW 942 "reset_tree.tcl: no scan-mode mux after u_${domain}_reset_sync" }
  build_reset_tree $root "${domain}_reset"
}

}
