# Clock structure of both clocks

# The flow sources this inside a procedure of its own, so the settings live in a namespace
namespace eval clock_tree {

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sizes of the structure, derived in doc/plan.rst (Clock tree)
set fanout 8
set clone_span 900.0
set free_span 500.0
set leaf_span 300.0
set repeater_length 1100.0
set halo 20.0
set smallest_group 4
set wire_cap_per_um 0.00018
set trunk_sizes {{sg13g2_buf_4 0.050} {sg13g2_buf_8 0.130} {sg13g2_buf_16 1.0}}
set leaf_sizes {{sg13g2_buf_2 0.025} {sg13g2_buf_4 0.060} {sg13g2_buf_8 0.130} {sg13g2_buf_16 1.0}}
set tap_master sg13g2_buf_4

# The state update's registers, as flow/recurrence_margin.tcl names them. Their gate is never split,
# so that the recurrence keeps its common clock path, and it hangs from the trunk's centre.
set recurrence_pattern {u_nfa_update.*}

# Floorplan by query: macro boxes with their halo, hard blockages, the spine between the macro columns
set closed {}
set west_edge {}
set east_edge {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] x1 y1 x2 y2
  lappend closed [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  lappend west_edge $x1
  lappend east_edge $x2
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend closed [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
set column_split [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2}]
set spine_west -1e9
set spine_east 1e9
foreach x1 $west_edge x2 $east_edge {
  if {($x1 + $x2) / 2 < $column_split} { set spine_west [expr {max($spine_west, $x2)}] } else { set spine_east [expr {min($spine_east, $x1)}] }
}
set spine_x [expr {($spine_west + $spine_east) / 2}]

# The channels between macro rows, from south to north, as {low high}
set row_spans [lsort -unique -real -index 0 [lmap box $closed {
  if {[lindex $box 0] > $spine_x} continue
  list [expr {[lindex $box 1] + $halo}] [expr {[lindex $box 3] - $halo}]
}]]
set channels {}
set low [lindex $core_box 1]
foreach span $row_spans {
  if {[lindex $span 0] > $low} { lappend channels [list $low [lindex $span 0]] }
  set low [expr {max($low, [lindex $span 1])}]
}
lappend channels [list $low [lindex $core_box 3]]
set widest [lindex [lsort -real -decreasing -index 2 [lmap channel $channels { list {*}$channel [expr {[lindex $channel 1] - [lindex $channel 0]}] }]] 0]
set central_y [expr {([lindex $widest 0] + [lindex $widest 1]) / 2}]
puts [format "clock_tree.tcl: spine at x %.1f um, central channel y %.1f to %.1f um" $spine_x [lindex $widest 0] [lindex $widest 1]]

# Channel of a point: its index in the list of channels. The open column east of the macros joins
# the central channel.
set east_column [expr {[tcl::mathfunc::max {*}$east_edge] + $halo}]
set central_index [lsearch -exact $channels [lrange $widest 0 1]]
proc channel_of {x y} {
  variable channels; variable east_column; variable central_index
  if {$x > $east_column} { return $central_index }
  set index 0
  foreach channel $channels {
    if {$y <= [lindex $channel 1] + 1} { return $index }
    incr index
  }
  return [expr {$index - 1}]
}

# Move a point in microns out of every macro, halo and hard blockage, by the shortest way
proc legal_point {x y} {
  variable closed; variable core_box
  lassign $core_box cx1 cy1 cx2 cy2
  set x [expr {min(max($x, $cx1 + 2), $cx2 - 14)}]
  set y [expr {min(max($y, $cy1 + 2), $cy2 - 6)}]
  for {set round 0} {$round < 8} {incr round} {
    set inside {}
    foreach box $closed {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set inside $box; break }
    }
    if {$inside eq ""} break
    lassign $inside x1 y1 x2 y2
    set moves [list [list [expr {$x - $x1}] [expr {$x1 - 1}] $y] [list [expr {$x2 - $x}] [expr {$x2 + 1}] $y] \
      [list [expr {$y - $y1}] $x [expr {$y1 - 1}]] [list [expr {$y2 - $y}] $x [expr {$y2 + 1}]]]
    set moves [lmap move $moves {
      lassign $move cost mx my
      if {$mx < [lindex $core_box 0] || $mx > [lindex $core_box 2] || $my < [lindex $core_box 1] || $my > [lindex $core_box 3]} continue
      set move
    }]
    lassign [lindex [lsort -real -index 0 $moves] 0] cost x y
  }
  return [list $x $y]
}

# Pin location in microns
proc pin_point {iterm} {
  variable dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Points are {x y iterm}: span, centre and splits
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}
proc centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc halve {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [list [lrange $points 0 $half-1] [lrange $points $half end]]
}
proc split_by_span {points limit} {
  if {[llength $points] < 2 || [span $points] <= $limit} { return [list $points] }
  return [concat {*}[lmap part [halve $points] { split_by_span $part $limit }]]
}

# Split points into regions: by channel first, then by span, with groups under the smallest size
# joined to the nearest group of their channel
proc split_by_region {points limit} {
  variable smallest_group
  set channels {}
  foreach point $points { dict lappend channels [channel_of [lindex $point 0] [lindex $point 1]] $point }
  set regions {}
  foreach channel [lsort -integer [dict keys $channels]] {
    set groups [split_by_span [dict get $channels $channel] $limit]
    set large {}
    foreach group $groups {
      if {[llength $group] >= $smallest_group} { lappend large $group }
    }
    if {![llength $large]} {
      lappend regions [concat {*}$groups]
      continue
    }
    foreach group $groups {
      if {[llength $group] >= $smallest_group} continue
      foreach point $group {
        set best 0
        set best_distance 1e12
        set index 0
        foreach target $large {
          lassign [centre $target] tx ty
          set distance [expr {abs($tx - [lindex $point 0]) + abs($ty - [lindex $point 1])}]
          if {$distance < $best_distance} { set best $index; set best_distance $distance }
          incr index
        }
        lset large $best [concat [lindex $large $best] [list $point]]
      }
    }
    lappend regions {*}$large
  }

  return $regions
}
proc split_by_count {points groups} {
  variable fanout
  if {$groups <= 1} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set count [llength $points]
  set first_groups [expr {$groups / 2}]
  set first [expr {round(double($count) * $first_groups / $groups)}]
  return [concat [split_by_count [lrange $points 0 $first-1] $first_groups] \
                 [split_by_count [lrange $points $first end] [expr {$groups - $first_groups}]]]
}

# New cell at a legal point, and a new net
proc new_cell {master name x y} {
  variable block; variable db; variable dbu
  lassign [legal_point $x $y] x y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  variable block
  return [odb::dbNet_create $block "${name}_out"]
}

# Smallest trunk buffer for a star of wires to its loads
set pin_caps {sg13g2_buf_16 0.016 sg13g2_buf_8 0.008 sg13g2_buf_4 0.0035 sg13g2_slgcp_1 0.003}
proc trunk_size {x y points {kind trunk}} {
  variable wire_cap_per_um; variable pin_caps
  set sizes [set ::clock_tree::${kind}_sizes]
  set xs [concat $x [lmap point $points {lindex $point 0}]]
  set ys [concat $y [lmap point $points {lindex $point 1}]]
  set wire [expr {1.2 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set load [expr {$wire * $wire_cap_per_um}]
  foreach point $points {
    set master [[[lindex $point 2] getInst] getMaster]
    if {[dict exists $pin_caps [$master getName]]} {
      set load [expr {$load + [dict get $pin_caps [$master getName]]}]
    } else {
      set load [expr {$load + ([$master isSequential] ? 0.002 : 0.004)}]
    }
  }
  foreach size $sizes {
    lassign $size master limit
    if {$load <= $limit} { return $master }
  }
  return [lindex $sizes end 0]
}

# Sinks of a clock net, each as {x y iterm}
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend points [list {*}[pin_point $iterm] $iterm] }
  }
  return $points
}

# Clock-gate cells of the library: the cells with a gated clock output
set gate_masters {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master findMTerm GCLK] ne "NULL"} { lappend gate_masters [$master getName] }
  }
}

# Build the structure below one clock port
set trunk_nets {}
set branch_nets {}
set counts {}
proc build_clock {port} {
  variable block; variable gate_masters; variable clone_span; variable free_span; variable tap_master
  variable recurrence_pattern; variable spine_x; variable central_y; variable fanout; variable trunk_nets
  variable branch_nets; variable counts
  set root_net [[$block findBTerm $port] getNet]

  # Sort the port's loads into clock gates, registers and macro clock pins
  set gates {}
  set registers {}
  set macros {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $iterm
    } elseif {[[$inst getMaster] getName] in $gate_masters} {
      lappend gates $inst
    } else {
      lappend registers [list {*}[pin_point $iterm] $iterm]
    }
  }

  # Clone each gate whose registers span more than the limit, one clone a region, and stand every
  # gate at the centre of its registers. Each clone takes the enable and scan enable of its gate.
  set roots {}
  set recurrence {}
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set points [net_points $output]
    set recurrent [string match $recurrence_pattern [[[lindex $points 0 2] getInst] getName]]
    set whole [expr {$recurrent || [llength $points] <= $fanout * $fanout}]
    if {$whole} {
      set groups [list $points]
    } else {
      set groups [split_by_region $points $clone_span]
    }
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set cell $gate
        set net $output
      } else {
        set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
        foreach iterm [$gate getITerms] {
          set name [[$iterm getMTerm] getName]
          if {$name eq "GCLK" || [$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
          [$cell findITerm $name] connect [$iterm getNet]
        }
        set net [new_net "[$gate getName]_clone_${index}"]
        [$cell findITerm GCLK] connect $net
        foreach point $group {
          [lindex $point 2] disconnect
          [lindex $point 2] connect $net
        }
        incr clones
      }
      lassign [legal_point {*}[centre $group]] x y
      $cell setLocation [expr {round($x * $::clock_tree::dbu)}] [expr {round($y * $::clock_tree::dbu)}]
      $cell setPlacementStatus PLACED
      lappend branch_nets $net
      set point [list $x $y [$cell findITerm CLK]]
      if {$recurrent} { lappend recurrence $point } else { lappend roots $point }
      incr index
    }
  }

  # Put the registers on no gate into branches by region, each behind a tap of its own
  set free 0
  foreach group [split_by_region $registers $free_span] {
    lassign [centre $group] x y
    set tap [new_cell $tap_master "clock_${port}_free_[incr free]" $x $y]
    set net [new_net "clock_${port}_free_$free"]
    [$tap findITerm X] connect $net
    foreach point $group {
      [lindex $point 2] disconnect
      [lindex $point 2] connect $net
    }
    lappend branch_nets $net
    set point [list {*}[pin_point [$tap findITerm A]] [$tap findITerm A]]
    lappend roots $point
  }

  # Give each macro clock pin a tap beside it
  set taps 0
  foreach iterm $macros {
    lassign [pin_point $iterm] x y
    set tap [new_cell $tap_master "clock_${port}_macro_[incr taps]" $x $y]
    set net [new_net "clock_${port}_macro_$taps"]
    $iterm disconnect
    $iterm connect $net
    [$tap findITerm X] connect $net
    lappend roots [list {*}[pin_point [$tap findITerm A]] [$tap findITerm A]]
  }

  # Root buffer at the port, then up the spine to the central channel. The channels below it are
  # fed from the spine on the way up.
  variable channels; variable central_index
  foreach point [concat $roots $recurrence] { [lindex $point 2] disconnect }
  set by_channel {}
  foreach point $roots { dict lappend by_channel [channel_of [lindex $point 0] [lindex $point 1]] $point }
  set central [expr {[dict exists $by_channel $central_index] ? [dict get $by_channel $central_index] : {}}]
  set bterm [$block findBTerm $port]
  lassign [bterm_point $bterm] px py
  if {[llength $recurrence]} {
    set cx $spine_x
    set cy $central_y
    set path [list [list $spine_x $py] [list $cx $cy]]
  } else {
    lassign [centre $central] cx cy
    set path [list [list $spine_x $py] [list $spine_x $cy] [list $cx $cy]]
  }
  lassign [trunk_path $root_net $port [list $px $py] $path] net root_out

  # Channels below the central one: one driver in the spine for each, on the root's net
  set levels {}
  foreach channel [lsort -integer [dict keys $by_channel]] {
    if {$channel == $central_index} continue
    set members [dict get $by_channel $channel]
    set name "clock_${port}_channel_$channel"
    if {[llength $members] == 1} {
      [lindex $members 0 2] connect $root_out
    } else {
      set level_count [top_levels [llength $members] $fanout]
      set below [distribute $members $level_count $name $fanout $fanout]
      set y [expr {([lindex $channels $channel 0] + [lindex $channels $channel 1]) / 2}]
      set driver [new_cell [trunk_size $spine_x $y $below] $name $spine_x $y]
      set out [new_net $name]
      [$driver findITerm X] connect $out
      foreach point $below { [lindex $point 2] connect $out }
      lappend trunk_nets $out
      [$driver findITerm A] connect $root_out
    }
    lappend levels "channel $channel: [llength $members] branches"
  }

  # Distribution across the central channel: a fishbone from the centre. The recurrence gate hangs
  # from the centre itself. Every other branch is fed by a tap, and the taps hang from ribs, one for
  # each quarter of the channel (west or east of the spine, south or north of its middle line). Each
  # rib runs out from the centre's side, so no wire doubles back, and takes at most fanout taps.
  set loads $recurrence
  set level_count 1
  if {[llength $central] + [llength $recurrence] > $fanout} {
    set level_count 3
    set quarters {}
    foreach point $central {
      set side [expr {[lindex $point 0] < $cx ? "west" : "east"}]
      set half [expr {[lindex $point 1] < $cy ? "south" : "north"}]
      dict lappend quarters "${side}_$half" $point
    }
    foreach quarter [lsort [dict keys $quarters]] {
      set members [lsort -real -index 0 [dict get $quarters $quarter]]
      if {[string match west* $quarter]} { set members [lreverse $members] }
      set tap_count [expr {int(ceil([llength $members] / double($fanout)))}]
      set ribs [split_in_order $members [expr {int(ceil($tap_count / double($fanout)))}]]
      set rib_index 0
      foreach rib $ribs {
        set rib_name "clock_${port}_${quarter}_rib_[incr rib_index]"
        set rib_taps {}
        set tap_index 0
        foreach group [split_in_order $rib [expr {int(ceil([llength $rib] / double($fanout)))}]] {
          lassign [centre $group] x y
          set tap [new_cell [trunk_size $x $y $group] "${rib_name}_tap_[incr tap_index]" $x $y]
          set tap_net [new_net "${rib_name}_tap_$tap_index"]
          [$tap findITerm X] connect $tap_net
          foreach point $group { [lindex $point 2] connect $tap_net }
          lappend trunk_nets $tap_net
          lappend rib_taps [list {*}[pin_point [$tap findITerm A]] [$tap findITerm A]]
        }
        set rib_y [lindex [centre $rib_taps] 1]
        set driver [new_cell [trunk_size $cx $rib_y $rib_taps] $rib_name $cx $rib_y]
        set rib_net [new_net $rib_name]
        [$driver findITerm X] connect $rib_net
        foreach point $rib_taps { [lindex $point 2] connect $rib_net }
        lappend trunk_nets $rib_net
        lappend loads [list {*}[pin_point [$driver findITerm A]] [$driver findITerm A]]
      }
    }
    set centre_cell [new_cell [trunk_size $cx $cy $loads] "clock_${port}_centre" $cx $cy]
    [$centre_cell findITerm A] connect $net
    set net [new_net "clock_${port}_centre"]
    [$centre_cell findITerm X] connect $net
    lappend trunk_nets $net
  } else {
    set loads [concat $loads $central]
  }
  foreach point $loads { [lindex $point 2] connect $net }
  lappend levels "central channel: [llength $central] branches in $level_count levels and [llength $recurrence] from the centre"
  set level_count [join $levels {, }]
  dict set counts $port [list [llength $gates] $clones $free $taps [llength $registers] $level_count]
  puts [format "clock_tree.tcl: %s: %d gates and %d clones, %d registers on no gate in %d branches, %d macro taps; %s" \
    $port [llength $gates] $clones [llength $registers] $free $taps $level_count]
}

# Location of a port pin in microns
proc bterm_point {bterm} {
  variable dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Buffers along a path of waypoints, none driving more than the repeater length of wire; returns
# the net at the end of the path
proc trunk_path {net port start path} {
  variable repeater_length; variable trunk_nets
  lassign [legal_point {*}$start] x y
  set count 0
  set cell [new_cell sg13g2_buf_16 "clock_${port}_root" $x $y]
  [$cell findITerm A] connect $net
  set net [new_net "clock_${port}_root"]
  [$cell findITerm X] connect $net
  lappend trunk_nets $net
  set root_net $net
  set travelled 0.0
  set previous [list $x $y]
  foreach point $path {
    lassign $previous x0 y0
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {int(ceil(($travelled + $length) / $repeater_length)) - 1}]
    for {set step 1} {$step <= $steps} {incr step} {
      set along [expr {$step * $repeater_length - $travelled}]
      if {$along <= 0 || $along >= $length} continue
      set fraction [expr {$along / $length}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      set cell [new_cell sg13g2_buf_16 "clock_${port}_spine_[incr count]" $x $y]
      [$cell findITerm A] connect $net
      set net [new_net "clock_${port}_spine_$count"]
      [$cell findITerm X] connect $net
      lappend trunk_nets $net
    }
    set travelled [expr {fmod($travelled + $length, $repeater_length)}]
    set previous $point
  }
  return [list $net $root_net]
}

# Levels of the distribution: groups of at most fanout at each level, each driven from its centre.
# Returns the inputs of the level's drivers as {x y iterm}, for the level above.
proc split_in_order {points groups} {
  set count [llength $points]
  set result {}
  for {set index 0} {$index < $groups} {incr index} {
    lappend result [lrange $points [expr {$index * $count / $groups}] [expr {($index + 1) * $count / $groups - 1}]]
  }
  return $result
}
proc top_levels {count limit} {
  variable fanout
  set levels 1
  while {$count > $limit * pow($fanout, $levels - 1)} { incr levels }
  return $levels
}
proc distribute {roots levels name fanout limit {kind trunk}} {
  variable trunk_nets
  if {$levels <= 1} { return $roots }
  set groups [expr {int(ceil(double([llength $roots]) / pow($fanout, $levels - 1)))}]
  set groups [expr {max(min(2, $limit), min($limit, $groups))}]
  set inputs {}
  set index 0
  foreach group [split_by_count $roots $groups] {
    incr index
    set below [distribute $group [expr {$levels - 1}] "${name}_$index" $fanout $fanout $kind]
    lassign [centre $below] x y
    set cell [new_cell [trunk_size $x $y $below $kind] "${name}_$index" $x $y]
    set net [new_net "${name}_$index"]
    [$cell findITerm X] connect $net
    foreach point $below { [lindex $point 2] connect $net }
    if {$kind eq "trunk"} { lappend trunk_nets $net }
    lappend inputs [list {*}[pin_point [$cell findITerm A]] [$cell findITerm A]]
  }
  return $inputs
}

build_clock core_clk
build_clock ring_clk

# Route the trunk with twice the spacing on the layers that it runs on
create_ndr -name clock_trunk -spacing {Metal3:Metal5 *2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# Leaves below each branch: its registers halved by count along the longer side until each group
# fits one buffer, a level of buffers at the centre of each group, sized for its load. The tree
# builder's own leaves took 49,000 to 60,000 um2 on these branches, against 20,000 for release 1.3's
# whole tree, since it balanced the levels within each branch with buffers of its own.
# A single buffer at the top of each branch's leaves, beside the branch's root, takes the load off
# the root, since a clock gate drives like the smallest buffer.
set leaf_count 0
foreach net $branch_nets {
  set points [net_points $net]
  if {![llength $points]} continue
  foreach point $points { [lindex $point 2] disconnect }
  set name "clock_leaf_[incr leaf_count]"

  # Leaf clusters first: groups of at most 300 um, each split by count to fit one buffer, so that no
  # leaf wire runs across the channel where a gate's registers lie far apart
  set leaves {}
  set cluster 0
  foreach group [split_by_span $points $leaf_span] {
    foreach part [split_by_count $group [expr {int(ceil([llength $group] / double($fanout)))}]] {
      lassign [centre $part] x y
      set cell [new_cell [trunk_size $x $y $part leaf] "${name}_leaf_[incr cluster]" $x $y]
      set leaf_net [new_net "${name}_leaf_$cluster"]
      [$cell findITerm X] connect $leaf_net
      foreach point $part { [lindex $point 2] connect $leaf_net }
      lappend leaves [list {*}[pin_point [$cell findITerm A]] [$cell findITerm A]]
    }
  }
  set loads [distribute $leaves [top_levels [llength $leaves] $fanout] $name $fanout $fanout leaf]
  set root NULL
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set root $iterm } }
  lassign [pin_point $root] x y
  set driver [new_cell [trunk_size $x $y $loads leaf] $name $x $y]
  set below [new_net $name]
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $below
  foreach point $loads { [lindex $point 2] connect $below }
}
puts "clock_tree.tcl: [llength $trunk_nets] trunk nets, leaves below [llength $branch_nets] branches"
}

source $::env(ROUTER_COMMANDS)
set ::env(CTS_ARGS) [kept_tree_arguments]
