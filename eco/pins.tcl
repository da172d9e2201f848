# Report pins on the north edge

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]

# Collect the report stream in bit order, record bits first
set report {}
foreach pattern {report_record* report_valid report_ready} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  if {![llength $bits]} {
    utl::error FLW 931 "pins.tcl: no port matches $pattern"
  }
  foreach bit [lsort -integer -index 0 $bits] { lappend report [lindex $bit 1] }
}

# Find the spine between the two macro columns of the northmost table row
set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_class_table* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend tables [list [$box yMin] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
}
set top_row [lrange [lsort -integer -index 0 -decreasing $tables] 0 1]
lassign [lsort -real -index 1 $top_row] west east
set spine_west [lindex $west 2]
set spine_east [lindex $east 1]
set spine [expr {($spine_west + $spine_east) / 2}]
puts [format "pins.tcl: spine from x %.2f to %.2f um" $spine_west $spine_east]

# Place the pins four Metal2 tracks apart, centred on the spine and on the track grid
set track 0.48
set pitch [expr {4 * $track}]
set first [expr {round(($spine - $pitch * ([llength $report] - 1) / 2) / $track) * $track}]
set last [expr {$first + $pitch * ([llength $report] - 1)}]
if {$first < $spine_west || $last > $spine_east || $last >= $width / 2} {
  utl::error FLW 932 "pins.tcl: report pins from x $first to $last um leave the spine or the west half"
}
set position $first
foreach name $report {
  place_pin -pin_name $name -layer Metal2 -location [list $position $height] -force_to_die_boundary
  set position [expr {$position + $pitch}]
}
puts [format "pins.tcl: %d report pins on the north edge from x %.2f to %.2f um" [llength $report] $first $last]
