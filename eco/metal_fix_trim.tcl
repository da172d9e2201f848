# Branch trimming of the metal fix

# Layers that the fix may change
set ::fix_layers {Metal1 Via1 Metal2 Via2 Metal3}

# Shapes of a wire above Metal3, sorted
proc upper_shapes {net} {
  set shapes {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "VIA"} {
      set via [[[$net getBlock] getDataBase] getTech]
      set via [$via findVia [lindex $shape 1]]
      if {$via eq "NULL" || [lsearch $::fix_layers [[$via getTopLayer] getName]] < 0} {
        lappend shapes $shape
      }
    } elseif {[lsearch $::fix_layers [lindex $shape 0]] < 0} {
      lappend shapes $shape
    }
  }
  lsort $shapes
}

# Boxes of a wire element, one a list: LAYER XMIN YMIN XMAX YMAX
proc element_boxes {element tech block} {
  switch -- [lindex $element 0] {
    segment {
      lassign $element - name type rule x1 y1 x2 y2 extension1 extension2
      set layer [$tech findLayer $name]
      set width [expr {$rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]}]
      set half [expr {$width / 2}]
      if {$extension1 eq ""} { set extension1 $half }
      if {$extension2 eq ""} { set extension2 $half }
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
      }
      if {$y1 == $y2} {
        return [list [list $name [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y2 + $half}]]]
      }
      return [list [list $name [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x2 + $half}] [expr {$y2 + $extension2}]]]
    }
    via - block_via {
      lassign $element kind name type layer x y
      set via [expr {$kind eq "via" ? [$tech findVia $name] : [$block findVia $name]}]
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $boxes
    }
    rect {
      lassign $element - name type x y dx1 dy1 dx2 dy2
      return [list [list $name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
  }
}

# Whether two box lists touch on a common layer
proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

# Boxes of a pin: its bounding box on Metal1 for a standard cell, on every layer for a block or port
proc pin_boxes {box layers} {
  lassign $box x1 y1 x2 y2
  lmap layer $layers { list $layer $x1 $y1 $x2 $y2 }
}

# Wire on Metal1 and Metal2 and the vias up to Metal3 of a branch, from its lost pins up to the
# first Metal3 shape, and the point where the cut meets Metal3. The Metal3 left there is where the
# net's new pins must join, or it ends open.
proc cut_below_metal3 {elements boxes neighbours branch lost_boxes} {
  set low {}
  foreach k $branch {
    set element [lindex $elements $k]
    set layers [lsort -unique [lmap box [lindex $boxes $k] { lindex $box 0 }]]
    if {[lindex $element 0] in {via block_via}} {
      if {[llength [lsearch -all -inline -not -regexp $layers {^(Metal1|Via1|Metal2|Via2|Metal3)$}]]} continue
    } elseif {[lindex $element 1] ni {Metal1 Metal2}} {
      continue
    }
    dict set low $k 1
  }
  set queue {}
  set cut {}
  foreach k [dict keys $low] {
    if {[boxes_touch [lindex $boxes $k] $lost_boxes]} {
      lappend queue $k
      dict set cut $k 1
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue k]
    foreach j [dict get $neighbours $k] {
      if {[dict exists $low $j] && ![dict exists $cut $j]} {
        dict set cut $j 1
        lappend queue $j
      }
    }
  }
  set tap {}
  foreach k [dict keys $cut] {
    set element [lindex $elements $k]
    if {[lindex $element 0] in {via block_via}} {
      foreach box [lindex $boxes $k] {
        if {[lindex $box 0] eq "Metal3"} {
          set tap [list [lindex $element 4] [lindex $element 5]]
        }
      }
    }
  }
  if {![llength $tap]} {
    error "metal_fix_trim.tcl: a branch to a lost pin reaches above Metal3 without a via up to Metal3 to cut at"
  }
  list [dict keys $cut] $tap
}

# Remove the wire that led to each lost pin of a net, then every piece that joins fewer than two
# pins. Wire above Metal3 always stays, and a branch or piece that holds some is kept and reported.
proc trim_net {net lost_pins} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "metal_fix_trim.tcl: [$net getName] has no wire"
    return
  }
  set upper [lmap layer [$tech getLayers] {
    if {[lsearch $::fix_layers [$layer getName]] < 0} { $layer getName } else continue
  }]
  set elements [wire_elements $wire]
  set count [llength $elements]
  set boxes {}
  set movable {}
  foreach element $elements {
    set element_box [element_boxes $element $tech $block]
    lappend boxes $element_box
    set fixed 0
    foreach box $element_box {
      if {[lsearch $::fix_layers [lindex $box 0]] < 0} { set fixed 1 }
    }
    lappend movable [expr {!$fixed}]
  }

  # Pins that stay on the net
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set layers [expr {[[[$iterm getInst] getMaster] isBlock] ? $upper : {Metal1}}]
    lappend pins [pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [concat Metal1 $layers]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [concat Metal1 Metal2 Metal3 $upper]]
  }

  # Neighbours and pins of each element
  set neighbours {}
  set touches {}
  for {set i 0} {$i < $count} {incr i} {
    dict set neighbours $i {}
    set touched {}
    set pin_index 0
    foreach pin $pins {
      if {[boxes_touch [lindex $boxes $i] $pin]} { lappend touched $pin_index }
      incr pin_index
    }
    dict set touches $i $touched
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
        dict lappend neighbours $i $j
        dict lappend neighbours $j $i
      }
    }
  }

  # Elements on the shortest ways from the first pin that the wire reaches to each other pin form
  # the trunk. The branch is what the lost pins touch once the trunk is taken away.
  set alive [lrepeat $count 1]
  set trunk [lrepeat $count 0]
  set reached {}
  for {set i 0} {$i < $count} {incr i} {
    foreach pin [dict get $touches $i] { dict lappend reached $pin $i }
  }
  if {[dict size $reached] >= 2} {
    set root [lindex [dict keys $reached] 0]
    set parent {}
    set queue [dict get $reached $root]
    foreach i $queue { dict set parent $i -1 }
    while {[llength $queue]} {
      set queue [lassign $queue k]
      foreach j [dict get $neighbours $k] {
        if {![dict exists $parent $j]} {
          dict set parent $j $k
          lappend queue $j
        }
      }
    }
    dict for {pin contacts} $reached {
      foreach i $contacts {
        while {$i >= 0 && ![lindex $trunk $i]} {
          lset trunk $i 1
          set i [dict get $parent $i]
        }
      }
    }
  }
  set lost_boxes {}
  foreach pin $lost_pins {
    lappend lost_boxes {*}[pin_boxes [lrange $pin 2 5] {Metal1}]
  }
  set queue {}
  set seen [lrepeat $count 0]
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $trunk $i] && [boxes_touch [lindex $boxes $i] $lost_boxes]} {
      lappend queue $i
      lset seen $i 1
    }
  }
  set branch {}
  while {[llength $queue]} {
    set queue [lassign $queue k]
    lappend branch $k
    foreach j [dict get $neighbours $k] {
      if {![lindex $trunk $j] && ![lindex $seen $j]} {
        lset seen $j 1
        lappend queue $j
      }
    }
  }
  set stubs 0
  set fixed [lmap k $branch { expr {![lindex $movable $k]} }]
  if {[lsearch $fixed 1] >= 0} {
    incr stubs
    set cut [cut_below_metal3 $elements $boxes $neighbours $branch $lost_boxes]
    foreach k [lindex $cut 0] { lset alive $k 0 }
    set ::trim_tap [lindex $cut 1]
    puts "metal_fix_trim.tcl: [$net getName] keeps the part above Metal2 of its branch to a lost pin, [llength [lindex $cut 0]] of [llength $branch] elements cut, since part of it lies above Metal3"
  } else {
    foreach k $branch { lset alive $k 0 }
  }

  # Drop pieces that join fewer than two pins
  set seen [lrepeat $count 0]
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $alive $i] || [lindex $seen $i]} continue
    set piece {}
    set queue [list $i]
    lset seen $i 1
    while {[llength $queue]} {
      set queue [lassign $queue k]
      lappend piece $k
      foreach j [dict get $neighbours $k] {
        if {[lindex $alive $j] && ![lindex $seen $j]} {
          lset seen $j 1
          lappend queue $j
        }
      }
    }
    set joined {}
    set fixed 0
    foreach k $piece {
      lappend joined {*}[dict get $touches $k]
      if {![lindex $movable $k]} { set fixed 1 }
    }
    if {[llength [lsort -unique $joined]] >= 2} continue
    if {$fixed} {
      incr stubs
      puts "metal_fix_trim.tcl: [$net getName] keeps a piece of [llength $piece] elements above Metal3 that joins fewer than two pins"
      continue
    }
    foreach k $piece { lset alive $k 0 }
  }

  # Rewrite the wire from what is left
  set kept {}
  set removed {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $alive $i]} {
      lappend kept [lindex $elements $i]
    } else {
      lappend removed [lindex $elements $i]
    }
  }
  wire_build $net $kept
  set pin_names [lmap pin $lost_pins { format %s/%s [lindex $pin 0] [lindex $pin 1] }]
  puts "metal_fix_trim.tcl: [$net getName] loses [join $pin_names {, }], [llength $removed] of $count elements removed"
  return $stubs
}

# Rects that close each gap narrower than the layer's spacing between a branch and the old wire of
# its net, where the two run side by side. The router sees the old wire as the held twin, another
# net, so such a gap (a via pad 5 nm wider than the wire beside the joint) stays as a notch.
proc gap_fills {old new tech block} {
  set old_boxes [concat {*}[lmap element $old { element_boxes $element $tech $block }]]
  set new_boxes [concat {*}[lmap element $new { element_boxes $element $tech $block }]]
  set fills {}
  foreach a $new_boxes {
    lassign $a layer ax1 ay1 ax2 ay2
    set routing [$tech findLayer $layer]
    if {[lsearch $::fix_layers $layer] < 0 || [$routing getType] ne "ROUTING"} continue
    set spacing [$routing getSpacing]
    foreach b $old_boxes {
      lassign $b other bx1 by1 bx2 by2
      if {$other ne $layer} continue
      set gap_x [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
      set gap_y [expr {max($ay1, $by1) - min($ay2, $by2)}]
      if {$gap_x > 0 && $gap_x < $spacing && $gap_y < 0} {
        set fill [list $layer [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
      } elseif {$gap_y > 0 && $gap_y < $spacing && $gap_x < 0} {
        set fill [list $layer [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
      } else {
        continue
      }

      # Skip a gap that another shape of the net already covers
      lassign $fill - fx1 fy1 fx2 fy2
      set covered 0
      foreach c [concat $old_boxes $new_boxes] {
        lassign $c other cx1 cy1 cx2 cy2
        if {$other eq $layer && $cx1 <= $fx1 && $cy1 <= $fy1 && $fx2 <= $cx2 && $fy2 <= $cy2} { set covered 1 }
      }
      if {!$covered && $fill ni $fills} {
        lappend fills $fill
      }
    }
  }
  lmap fill $fills {
    lassign $fill layer x1 y1 x2 y2
    list rect $layer ROUTED $x1 $y1 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
  }
}
