# Routing session of the metal fix

source [file join [file dirname [info script]] metal_fix_wires.tcl]
source [file join [file dirname [info script]] metal_fix_trim.tcl]
set kit $::env(KIT_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(FIX_DEF)
source $::env(FIX_PLAN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Turn a net's wire into special wire of its own, which the router neither moves nor routes again
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set count 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Hold every net but those of the fix as special nets
set routed_nets [concat $rerouted_nets [dict keys $branched_nets]]
set routed {}
foreach name $routed_nets {
  dict set routed $name 1
}
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  incr shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "metal_fix_route.tcl: $held nets held with $shapes shapes, [llength $rerouted_nets] nets to route anew"

# Part of a segment clear of the enclosures of the vias at its ends, or none where that is shorter
# than two wire widths. A branch that joins a segment there leaves no notch against a via.
proc open_part {segment elements tech block} {
  set box [lindex [element_boxes $segment $tech $block] 0]
  lassign $box layer low_x low_y high_x high_y
  set vertical [expr {[lindex $segment 4] == [lindex $segment 6]}]
  foreach element $elements {
    if {[lindex $element 0] ni {via block_via}} continue
    foreach via_box [element_boxes $element $tech $block] {
      lassign $via_box via_layer x1 y1 x2 y2
      if {$via_layer ne $layer || ![boxes_touch [list $via_box] [list $box]]} continue
      if {$vertical} {
        if {$y1 + $y2 <= $low_y + $high_y} { set low_y [expr {max($low_y, $y2)}] } else { set high_y [expr {min($high_y, $y1)}] }
      } else {
        if {$x1 + $x2 <= $low_x + $high_x} { set low_x [expr {max($low_x, $x2)}] } else { set high_x [expr {min($high_x, $x1)}] }
      }
    }
  }
  set width [[$tech findLayer $layer] getWidth]
  set length [expr {$vertical ? $high_y - $low_y : $high_x - $low_x}]
  if {$length < 2 * $width} {
    return {}
  }
  list $layer $low_x $low_y $high_x $high_y
}

# A net whose wire reaches above Metal3 gains only a branch to its new pins. Its old pins and wire
# go to a held twin, except the segment on Metal2 or Metal3 nearest the new pins, or nearest the
# cut of a lost pin's branch where the trim left one, which becomes a pin of the net for the branch
# to reach. The router then sees the twin touch that pin, which the
# final layout joins into one net.
dict for {name pins} $branched_nets {
  set net [$block findNet $name]
  set new_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    lappend new_pins $iterm
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x / double([llength $pins])}]
    set sum_y [expr {$sum_y + $y / double([llength $pins])}]
  }
  if {[dict exists $branch_taps $name]} {
    lassign [dict get $branch_taps $name] sum_x sum_y
  }
  if {[llength [$net getBTerms]]} {
    error "metal_fix_route.tcl: $name is a port's net, which this script does not branch"
  }
  set elements [wire_elements [$net getWire]]
  # Take the nearest segment with an open part, or else the nearest segment whole
  set tap {}
  foreach whole {0 1} {
    set tap_distance Inf
    foreach element $elements {
      if {[lindex $element 0] ne "segment" || [lindex $element 1] ni {Metal2 Metal3}} continue
      set box [expr {$whole ? [lindex [element_boxes $element $tech $block] 0] : [open_part $element $elements $tech $block]}]
      if {![llength $box]} continue
      lassign $box layer x1 y1 x2 y2
      set distance [expr {max(0, $x1 - $sum_x, $sum_x - $x2) + max(0, $y1 - $sum_y, $sum_y - $y2)}]
      if {$distance < $tap_distance} {
        set tap_distance $distance
        set tap $element
        set tap_boxes [list $box]
      }
    }
    if {[llength $tap]} break
  }

  # Where the trim cut a lost pin's branch, join the segment at the cut itself, so that the segment
  # ends there and leaves no open end beyond the branch
  if {[dict exists $branch_taps $name]} {
    lassign [dict get $branch_taps $name] cut_x cut_y
    foreach element $elements {
      if {[lindex $element 0] ne "segment" || [lindex $element 1] ne "Metal3"} continue
      lassign $element - - - - x1 y1 x2 y2
      if {!(($x1 == $cut_x && $y1 == $cut_y) || ($x2 == $cut_x && $y2 == $cut_y))} continue
      set half [expr {[[$tech findLayer Metal3] getWidth] / 2}]
      set tap $element
      set tap_boxes [list [list Metal3 [expr {$cut_x - $half}] [expr {$cut_y - $half}] [expr {$cut_x + $half}] [expr {$cut_y + $half}]]]
    }
  }
  if {![llength $tap]} {
    error "metal_fix_route.tcl: $name has no segment on Metal2 or Metal3 to branch from"
  }
  set twin [odb::dbNet_create $block "${name}_held"]
  foreach iterm [$net getITerms] {
    if {$iterm in $new_pins} continue
    $iterm disconnect
    $iterm connect $twin
  }
  set special [odb::dbSWire_create $twin ROUTED]
  foreach element $elements {
    if {$element eq $tap} continue
    if {[lindex $element 0] in {via block_via}} {
      lassign $element kind via_name - - x y
      set via [expr {$kind eq "via" ? [$tech findVia $via_name] : [$block findVia $via_name]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      foreach box [element_boxes $element $tech $block] {
        lassign $box layer x1 y1 x2 y2
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
  }
  $twin setSpecial
  odb::dbWire_destroy [$net getWire]
  set bterm [odb::dbBTerm_create $net "${name}_tap"]
  $bterm setIoType INPUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  foreach box $tap_boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  $bpin setPlacementStatus FIRM
  lassign [lindex $tap_boxes 0] layer x1 y1 x2 y2
  puts "metal_fix_route.tcl: $name branches from its $layer segment at [format {%.2f %.2f} [expr {($x1 + $x2) / 2000.0}] [expr {($y1 + $y2) / 2000.0}]] um to [llength $pins] new pins"
}

# Route the fix on Metal1 to Metal3 only. Where a held net hems in a pin of the fix, release it to
# be routed again, if its wire lies on Metal1 to Metal3 alone and it is no clock net. The tree and
# all wire above Metal3 stay as they are.
set_routing_layers -signal Metal1-Metal3
set released {}
for {set round 1} {$round <= 3} {incr round} {
  global_route -allow_congestion
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -output_drc $::env(FIX_REPORTS)/fix_route_drc.rpt \
    -or_seed 1 -no_timing -verbose 1
  set report [open $::env(FIX_REPORTS)/fix_route_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  set count 0
  foreach word $names {
    set net [$block findNet [string range $word 4 end]]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
    if {[string match clknet* [$net getName]] || [string match *_held [$net getName]]} continue
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isClocked]} { set clocked 1 }
    }
    set upper 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set layer [expr {[$box isVia] ? [[[$box getTechVia] getTopLayer] getName] : [[$box getTechLayer] getName]}]
        if {[lsearch $::fix_layers $layer] < 0} { set upper 1 }
      }
    }
    if {$clocked || $upper} continue
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    $net clearSpecial
    lappend routed_nets [$net getName]
    lappend released [$net getName]
    incr count
  }
  puts "metal_fix_route.tcl: round $round, [llength $names] nets at the violations left, $count released"
  if {!$count} break
}
puts "metal_fix_route.tcl: [llength $released] held nets released: [join $released { }]"

# Name the spares under the violations left, for the mapping to bar. A violation between a branched
# net and its held twin, or on the twin alone, is no fault, since both are one net in the final layout
# and the splice closes the gaps between them that are narrower than the spacing.
set report [open $::env(FIX_REPORTS)/fix_route_drc.rpt]
set text [read $report]
close $report
set faults 0
set barred {}
foreach {- sources x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  set nets [lmap word [regexp -all -inline {net:\S+} $sources] { string range $word 4 end }]
  set twin 1
  foreach net $nets {
    regsub {_held$} $net "" net
    if {![dict exists $branched_nets $net]} { set twin 0 }
  }
  if {$twin} continue
  incr faults
  set box [odb::Rect [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]]
  set under 0
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] <= [$box xMax] && [$box xMin] <= [$cell xMax] && [$cell yMin] <= [$box yMax] && [$box yMin] <= [$cell yMax]} {
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match spare_fix_* [[$iterm getNet] getName]]} { set used 1 }
      }
      if {$used} {
        dict set barred [$inst getName] 1
        incr under
      }
    }
  }

  # Bar the nearest spare on the fix's nets at a violation that lies on no used spare, such as a
  # via of the fix against a neighbour cell's obstruction. Barring the neighbour would not move it.
  if {$under} continue
  set nearest {}
  set nearest_distance Inf
  foreach name $nets {
    if {![string match spare_fix_* $name]} continue
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![string match spare_c* [$inst getName]]} continue
      set cell [$inst getBBox]
      set distance [expr {max(0, [$cell xMin] - [$box xMax], [$box xMin] - [$cell xMax]) + max(0, [$cell yMin] - [$box yMax], [$box yMin] - [$cell yMax])}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [$inst getName]
      }
    }
  }
  if {[llength $nearest]} { dict set barred $nearest 1 }
}
set out [open $::env(FIX_BAR) w]
puts $out [dict keys $barred]
close $out
puts "metal_fix_route.tcl: $faults violations left outside the branches' taps, [dict size $barred] spares under them to bar"

# Write the new wire of each routed net
set out [open $::env(FIX_WIRES) w]
foreach name $routed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  set elements [expr {$wire eq "NULL" ? {} : [wire_elements $wire]}]
  foreach element $elements {
    if {[lindex $element 0] eq "segment" && [lindex $element 3] ne "NULL"} {
      error "metal_fix_route.tcl: $name was routed with a non-default rule"
    }
  }
  puts $out [list $name $elements]
}
close $out
puts "metal_fix_route.tcl: wrote the wires of [llength $routed_nets] nets to $::env(FIX_WIRES)"
