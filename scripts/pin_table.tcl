# Pin table from a DEF

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/pin_table.tcl DEF OUTPUT TITLE"
  exit 2
}
lassign $argv def_file output title

proc fail {message} {
  puts stderr "pin_table.tcl: FAIL, $message"
  exit 1
}

# Write a length with thousands separated by commas
proc grouped {value} {
  set text [format %.2f $value]
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

# Rotate or mirror a pin shape about its placement point, as the orientation says
proc orient {orientation x y} {
  switch -- $orientation {
    N  { list $x $y }
    W  { list [expr {-$y}] $x }
    S  { list [expr {-$x}] [expr {-$y}] }
    E  { list $y [expr {-$x}] }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FW { list $y $x }
    FE { list [expr {-$y}] [expr {-$x}] }
  }
}

# Read the die, the units and the PINS section
if {![file isfile $def_file]} { fail "no DEF at $def_file" }
set channel [open $def_file]
set units ""
set die ""
set declared ""
set number 0
set in_pins 0
set pins {}
set pin ""
while {[gets $channel line] >= 0} {
  incr number
  set text [string trim $line]
  if {!$in_pins} {
    if {[regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$} $text -> units]} continue
    if {[regexp {^DIEAREA\s} $text]} {
      if {![regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;$} $text -> x1 y1 x2 y2]} {
        fail "$def_file:$number: the die is not a rectangle given by two corners"
      }
      set die [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      continue
    }
    if {[regexp {^PINS\s+(\d+)\s*;$} $text -> declared]} { set in_pins 1 }
    continue
  }
  if {$text eq "END PINS"} { set in_pins 0; break }
  if {$text eq ""} continue

  # Take each clause of the line in turn. A pin ends at its semicolon.
  set words [regexp -all -inline {\S+} $text]
  set at 0
  while {$at < [llength $words]} {
    set word [lindex $words $at]
    if {$word eq "-"} {
      if {$pin ne ""} { fail "$def_file:$number: pin [dict get $pin name] has no closing semicolon" }
      set pin [dict create name [lindex $words $at+1] use SIGNAL shapes {} places {}]
      incr at 2
      continue
    }
    if {$pin eq ""} { fail "$def_file:$number: cannot parse '$text' outside a pin" }
    if {$word eq ";"} {
      lappend pins $pin
      set pin ""
      incr at
      continue
    }
    if {$word ne "+"} { fail "$def_file:$number: cannot parse '$word' in '$text'" }
    set keyword [lindex $words $at+1]
    switch -- $keyword {
      NET - DIRECTION { incr at 3 }
      USE {
        dict set pin use [lindex $words $at+2]
        incr at 3
      }
      SPECIAL - PORT { incr at 2 }
      LAYER {
        set layer [lindex $words $at+2]
        set rest [lrange $words $at+3 end]
        set skip 0
        if {[lindex $rest 0] eq "MASK"} {
          set rest [lrange $rest 2 end]
          set skip 2
        }
        if {[lindex $rest 0] ne "(" || [lindex $rest 3] ne ")" || [lindex $rest 4] ne "(" || [lindex $rest 7] ne ")"
            || ![string is integer -strict [lindex $rest 1]] || ![string is integer -strict [lindex $rest 2]]
            || ![string is integer -strict [lindex $rest 5]] || ![string is integer -strict [lindex $rest 6]]} {
          fail "$def_file:$number: cannot parse the shape in '$text'"
        }
        dict lappend pin shapes [list $layer [lindex $rest 1] [lindex $rest 2] [lindex $rest 5] [lindex $rest 6]]
        incr at [expr {11 + $skip}]
      }
      FIXED - PLACED - COVER {
        set rest [lrange $words $at+2 $at+6]
        if {[lindex $rest 0] ne "(" || [lindex $rest 3] ne ")"
            || ![string is integer -strict [lindex $rest 1]] || ![string is integer -strict [lindex $rest 2]]
            || [lindex $rest 4] ni {N S E W FN FS FE FW}} {
          fail "$def_file:$number: cannot parse the placement in '$text'"
        }
        dict lappend pin places [list [lindex $rest 1] [lindex $rest 2] [lindex $rest 4]]
        incr at 7
      }
      default { fail "$def_file:$number: cannot parse the clause '+ $keyword' in '$text'" }
    }
  }
}
close $channel

# Check what the DEF declared against what was read
if {$units eq ""} { fail "$def_file has no UNITS DISTANCE MICRONS line" }
if {$die eq ""} { fail "$def_file has no DIEAREA" }
if {$declared eq ""} { fail "$def_file has no PINS section" }
if {$in_pins} { fail "$def_file ends inside the PINS section" }
if {$pin ne ""} { fail "$def_file: pin [dict get $pin name] has no closing semicolon" }
if {[llength $pins] != $declared} { fail "$def_file declares $declared pins and holds [llength $pins]" }
set units [expr {double($units)}]

# Place every signal pin on one edge, at the centre of its shapes
lassign $die die_west die_south die_east die_north
set rows {}
foreach pin $pins {
  set name [dict get $pin name]
  if {[dict get $pin use] in {POWER GROUND}} continue
  set places [dict get $pin places]
  set shapes [dict get $pin shapes]
  if {[llength $places] != 1 || ![llength $shapes]} {
    fail "pin $name has [llength $places] placements and [llength $shapes] shapes, and cannot be put on an edge"
  }
  lassign [lindex $places 0] x y orientation
  set west Inf; set south Inf; set east -Inf; set north -Inf
  set layers {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    foreach {dx dy} [concat [orient $orientation $x1 $y1] [orient $orientation $x2 $y2]] {
      set west [expr {min($west, $x + $dx)}]
      set east [expr {max($east, $x + $dx)}]
      set south [expr {min($south, $y + $dy)}]
      set north [expr {max($north, $y + $dy)}]
    }
    if {$layer ni $layers} { lappend layers $layer }
  }
  set edges {}
  if {$west <= $die_west} { lappend edges West }
  if {$east >= $die_east} { lappend edges East }
  if {$south <= $die_south} { lappend edges South }
  if {$north >= $die_north} { lappend edges North }
  if {[llength $edges] != 1} {
    set where [format "x %.3f to %.3f um, y %.3f to %.3f um" \
      [expr {$west / $units}] [expr {$east / $units}] [expr {$south / $units}] [expr {$north / $units}]]
    fail "pin $name ($where) touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}] of the die"
  }
  set edge [lindex $edges 0]
  if {$edge in {North South}} {
    set position [expr {(($west + $east) / 2.0 - $die_west) / $units}]
  } else {
    set position [expr {(($south + $north) / 2.0 - $die_south) / $units}]
  }
  dict lappend rows $edge [list $name [join $layers ", "] $position]
}
if {![dict size $rows]} { fail "$def_file has no signal pins" }

# Write the table, edge by edge and in order along each edge
set out [open $output w]
puts $out ".. Generated by scripts/pin_table.tcl from $def_file."
puts $out "   Do not edit this file. Run the script again whenever the layout changes."
puts $out ""
# Underline the title as a third-level heading, since the integration notes include the table
puts $out $title
puts $out [string repeat ~ [string length $title]]
puts $out ""
puts $out [format "The die is %s x %s um. A pin's position is the centre of its shape along its edge," \
  [grouped [expr {($die_east - $die_west) / $units}]] [grouped [expr {($die_north - $die_south) / $units}]]]
puts $out "counted from the southwest corner of the die (x on the north and south edges, y on the west and"
puts $out "east edges). The order runs from west to east and from south to north."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach heading {Pin Edge Layer "Position (um)" Order} {
  puts $out "   [expr {$heading eq "Pin" ? "*" : " "}] - $heading"
}
set total 0
foreach edge {North East South West} {
  if {![dict exists $rows $edge]} continue
  set order 0
  foreach row [lsort -real -index 2 [lsort -dictionary -index 0 [dict get $rows $edge]]] {
    lassign $row name layers position
    incr order
    puts $out "   * - ``$name``"
    puts $out "     - $edge"
    puts $out "     - $layers"
    puts $out "     - [format %.3f $position]"
    puts $out "     - $order"
  }
  puts "pin_table.tcl: $edge edge, $order pins"
  incr total $order
}
close $out
puts "pin_table.tcl: wrote $total signal pins of $def_file to $output"
