# Write data distribution to the SRAMs

# The flow sources this inside a procedure of its own, so the settings live in a namespace
namespace eval write_data_tree {

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Each bit of the configuration write data reaches eight class table pins and the two capture
# multiplexers, whose outputs reach four capture bank pins. Left to the repairs, one bit became a
# chain of 28 buffers over 4.5 mm. Each net is rebuilt here once along the macro rows, and its nets
# are kept from later repairs.
set wire_cap_per_um 0.00015
set repeater_spacing 600.0
set repeater_master sg13g2_buf_4
set buffer_sizes {{sg13g2_buf_1 0.050} {sg13g2_buf_2 0.120} {sg13g2_buf_4 0.300}}
set delay_master sg13g2_dlygate4sd3_1
set hold_target 0.3
set created {}
set counts {}
set area_before [rsz::design_area]

# Take the pin and repeater helpers that the reset trees use too
source [file join [file dirname [info script]] repeaters.tcl]
namespace import ::repeaters::pin_point ::repeaters::add_repeaters

# Tell the flow's buffers and inverters from logic
proc is_repeater {inst} {
  expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
  return NULL
}

# Collect the input pins below a net through buffers and inverters, each with its count of inversions
proc net_sinks {net} {
  set sinks {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lassign $current current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend queue [list [[output_of $inst] getNet] [expr {($parity + $inverting) % 2}]]
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  return $sinks
}

# Find the logic output ahead of a pin, through buffers and inverters
proc logic_driver {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    set driver NULL
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return $driver }
    set iterm [input_of [$driver getInst]]
  }
}

# Remove buffers and inverters that drive nothing after the sinks were taken off
proc remove_idle_buffers {net} {
  variable counts
  while {$net ne "NULL"} {
    set readers [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $readers] || [llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} return
    set inst [$driver getInst]
    set input [[input_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict incr counts removed
    set net $input
  }
}

# Place a new buffer and give it an output net
proc new_buffer {master name x y input} {
  variable block; variable created
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$input ne "NULL"} { [$buffer findITerm A] connect $input }
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm X] connect $output
  lappend created $buffer $output
  return $buffer
}

# Split a list of {x y iterm} into groups of at most fanout, by halving along the longer side
proc split_points {points fanout} {
  if {[llength $points] <= $fanout} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_points [lrange $points 0 $half-1] $fanout] [split_points [lrange $points $half end] $fanout]]
}

# Size a driver for its wire and pins, taking each sink's wire as a separate branch
proc size_driver {buffer} {
  variable buffer_sizes; variable wire_cap_per_um; variable dbu; variable counts
  set output [[$buffer findITerm X] getNet]
  lassign [pin_point [$buffer findITerm X]] x0 y0
  set load 0.0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_point $iterm] x1 y1
    set load [expr {$load + 0.005 + (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu * $wire_cap_per_um}]
  }
  foreach size $buffer_sizes {
    lassign $size master limit
    if {$load <= $limit} break
  }
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  dict incr counts $master
}

set repeater_count 0

# Build a tree of the given fanout from a driver's net to the given sinks. The first level groups
# only sinks of the same key, so that no leaf buffer serves pins on both sides of a macro row. The
# top buffer stands beside the driver, and every other buffer at the centre of its group. The
# macro rows block every vertical layer, so the leaf of the capture multiplexers stands in the
# spine, where the wire from the central channel comes down.
proc build_tree {driver sinks keys name fanout} {
  variable counts; variable spine_x; variable created
  variable repeater_master; variable repeater_spacing; variable repeater_count
  set root [$driver getNet]
  foreach iterm $sinks {
    set old [$iterm getNet]
    $iterm disconnect
    remove_idle_buffers $old
  }
  set rows {}
  foreach iterm $sinks key $keys { dict lappend rows $key [concat [pin_point $iterm] [list $iterm $key]] }
  set groups {}
  dict for {key points} $rows { lappend groups {*}[split_points $points $fanout] }
  set buffers {}
  set level 0
  while {1} {
    incr level
    set next {}
    set count 0
    foreach group $groups {
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      if {$level == 1 && [lindex $group 0 3] eq "channel"} { set x $spine_x }
      set buffer [new_buffer sg13g2_buf_4 "${name}_tree_${level}_[incr count]" $x $y NULL]
      foreach point $group { [lindex $point 2] connect [[$buffer findITerm X] getNet] }
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set points $next
    if {[llength $points] == 1} break
    set groups [split_points $points $fanout]
  }
  set top [[lindex $points 0 2] getInst]
  lassign [pin_point $driver] x y
  $top setLocation $x $y
  [lindex $points 0 2] connect $root
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    foreach repeater [add_repeaters $net $name $repeater_master $repeater_spacing repeater_count] {
      lappend created $repeater [[$repeater findITerm X] getNet]
      lappend buffers $repeater
    }
  }
  foreach buffer $buffers { size_driver $buffer }
  dict incr counts trees
  return $buffers
}

# Find the spine between the macro columns
set west [[$block findInst u_capture_store.u_capture_bank0.u_macro] getBBox]
set east [[$block findInst u_capture_store.u_capture_bank1.u_macro] getBBox]
set spine_x [expr {([$west xMax] + [$east xMin]) / 2}]

# Find the capture multiplexer ahead of each capture bank input
set multiplexers {}
foreach inst [$block getInsts] {
  if {![string match u_capture_store.u_capture_bank*.u_macro [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match A_DIN* [[$iterm getMTerm] getName]]} continue
    set driver [logic_driver $iterm]
    if {$driver eq "NULL"} { utl::error FLW 981 "write_data_tree.tcl: [$inst getName]/[[$iterm getMTerm] getName] has no driver" }
    dict set multiplexers [$driver getInst] 1
  }
}
if {[dict size $multiplexers] != 64} {
  utl::error FLW 982 "write_data_tree.tcl: [dict size $multiplexers] multiplexers ahead of the capture bank data inputs, not 64"
}

# Move each multiplexer into the channel between the two capture rows, beside its west column's pins,
# and hold it there. Left where placement put it, south of the rows, the repair led its output 170 um
# round to the tree through six buffers.
set capture_sinks {}
foreach multiplexer [dict keys $multiplexers] {
  set sinks {}
  set parities {}
  foreach sink [net_sinks [[output_of $multiplexer] getNet]] {
    lassign $sink iterm parity
    if {![string match u_capture_store.u_capture_bank*.u_macro [[$iterm getInst] getName]]} {
      utl::error FLW 986 "write_data_tree.tcl: [$multiplexer getName] also drives [[$iterm getInst] getName]"
    }
    lappend sinks $iterm
    dict set parities $parity 1
  }
  if {[dict size $parities] != 1} { utl::error FLW 987 "write_data_tree.tcl: [$multiplexer getName] reaches its banks in both polarities" }
  dict set capture_sinks $multiplexer [list $sinks [dict keys $parities]]
  set points [lmap iterm $sinks {pin_point $iterm}]
  set x [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set ys [lmap point $points {lindex $point 1}]
  set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
  $multiplexer setLocation $x $y
  $multiplexer setPlacementStatus PLACED
}

# Rebuild each write data bit towards the class tables and the capture multiplexers
set trees {}
for {set bit 0} {$bit < 32} {incr bit} {
  set register [$block findInst "u_config_regs.write_data\\\[$bit\\\]\$_DFFE_PP_"]
  if {$register eq "NULL"} { utl::error FLW 983 "write_data_tree.tcl: no register u_config_regs.write_data\[$bit\]" }
  set driver [$register findITerm Q]
  set sinks {}
  foreach sink [net_sinks [$driver getNet]] {
    lassign $sink iterm parity
    set inst [$iterm getInst]
    if {[string match u_class_lookup.u_class_table*.u_macro [$inst getName]] || [dict exists $multiplexers $inst]} {
      if {$parity} { utl::error FLW 985 "write_data_tree.tcl: write_data\[$bit\] reaches [$inst getName] inverted" }
      lappend sinks $iterm
    }
  }
  set tables [llength [lsearch -all -glob [lmap iterm $sinks {[$iterm getInst] getName}] u_class_lookup.*]]
  if {$tables != 8} {
    utl::error FLW 984 "write_data_tree.tcl: write_data\[$bit\] reaches $tables class table pins, not 8"
  }
  dict incr counts "multiplexer inputs" [expr {[llength $sinks] - $tables}]
  set keys {}
  foreach iterm $sinks {
    if {[dict exists $multiplexers [$iterm getInst]]} {
      lappend keys channel
    } else {
      lappend keys [lindex [pin_point $iterm] 1]
    }
  }
  lappend trees {*}[build_tree $driver $sinks $keys "write_data_$bit" 4]
}

# Rebuild each multiplexer output towards its four capture bank pins, one branch a macro column.
# Where the multiplexer's cell inverts, an inverter beside it leads the tree.
set capture_count 0
set inverters {}
dict for {multiplexer entry} $capture_sinks {
  lassign $entry sinks parity
  set output [output_of $multiplexer]
  set name "capture_data_[incr capture_count]"
  foreach iterm $sinks {
    set old [$iterm getNet]
    $iterm disconnect
    remove_idle_buffers $old
  }
  set driver $output
  if {$parity} {
    lassign [pin_point $output] x y
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] "${name}_invert"]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect [$output getNet]
    set root [odb::dbNet_create $block "${name}_invert_out"]
    [$inverter findITerm Y] connect $root
    lappend created $inverter $root
    lappend inverters $inverter
    set driver [$inverter findITerm Y]
    dict incr counts inverters
  }
  lappend created [$output getNet]
  lappend trees {*}[build_tree $driver $sinks [lrepeat [llength $sinks] bank] $name 2]
}

# Pad the write data where the fast corner's hold is short, with one delay cell ahead of each
# short pin a round. The nets are kept from the hold repair, so the padding is done here.
foreach object $created { $object setDoNotTouch 1 }
set padded 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach buffer $trees {
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match u_class_lookup.u_class_table*.u_macro [$inst getName]] && ![dict exists $multiplexers $inst]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slack_min] < $hold_target} { lappend short $iterm }
    }
  }
  if {![llength $short]} break
  foreach iterm $short {
    set net [$iterm getNet]
    $net setDoNotTouch 0
    $iterm disconnect
    lassign [pin_point $iterm] x y
    set cell [new_buffer $delay_master "write_data_hold_[incr padded]" $x $y $net]
    $iterm connect [[$cell findITerm X] getNet]
    $net setDoNotTouch 1
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
    lappend trees $cell
  }
  puts "write_data_tree.tcl: hold round $round, [llength $short] table and multiplexer pins padded"
}

# Legalize the new cells, then hold them and the multiplexers where they stand, since the repairs
# move cells along late paths and would undo the plan
global_connect
detailed_placement
foreach inst [concat $trees $inverters [dict keys $multiplexers]] { $inst setPlacementStatus FIRM }
estimate_parasitics -placement
set summary [join [lmap {key value} $counts {format "%s %s" $value $key}] ", "]
puts "write_data_tree.tcl: $summary, $padded delay cells, [format %.0f [expr {([rsz::design_area] - $area_before) * 1e12}]] um2 of cells added"

}
