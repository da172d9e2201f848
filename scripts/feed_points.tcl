# Supply feed points for the static drop

# Each supply is fed only where a TopMetal2 strap of the top would cross one of the block's
# TopMetal1 pin straps. The integration notes require the top to run its TopMetal2 straps
# east to west at this pitch, VDD and VSS alternating, with a via stack at every crossing.
set pitch 100.0
set first(VDD) 50.0
set first(VSS) 100.0

lassign $argv def_file output
set channel [open $def_file]
set net ""
set units 1000.0
set top 0.0
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
    set units [expr {double($value)}]
  }
  if {[regexp {^DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)} $line -> value]} {
    set top [expr {$value / $units}]
  }
  if {[regexp {^SPECIALNETS} $line]} { set in_special 1 }
  if {![info exists in_special]} continue
  if {[regexp {^END SPECIALNETS} $line]} break
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net $name }
  if {$net ni {VDD VSS}} continue

  # Take the pin straps: vertical TopMetal1 stripes
  if {[regexp {TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2] && $x1 == $x2} {
    lappend straps($net) [list [expr {$x1 / $units}] [expr {$y1 / $units}] [expr {$y2 / $units}]]
  }
}
close $channel

# Write a point at every crossing on each strap
set out [open $output w]
puts $out "# Supply feed points of the static drop, written by scripts/feed_points.tcl from the final DEF."
puts $out "# A TopMetal2 strap of the top every [format %.0f $pitch] um for each supply, VDD first at [format %.0f $first(VDD)] um and VSS at [format %.0f $first(VSS)] um."
puts $out ""
puts $out "\[power\]"
foreach net {VDD VSS} {
  if {![info exists straps($net)]} {
    puts stderr "feed_points.tcl: no TopMetal1 strap of $net in $def_file"
    exit 1
  }
  set points {}
  foreach strap [lsort -real -index 0 $straps($net)] {
    lassign $strap x low high
    for {set y $first($net)} {$y < $top} {set y [expr {$y + $pitch}]} {
      if {$y >= $low && $y <= $high} {
        lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts "feed_points.tcl: $net [llength $straps($net)] straps, [llength $points] feed points"
  puts $out "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $out
