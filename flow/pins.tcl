# Pin placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]

# Ports of a bus or a list, in bit order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        regexp {\[(\d+)\]$} [$bterm getName] -> index
        lappend bits [list [expr {[info exists index] ? $index : 0}] [$bterm getName]]
        unset -nocomplain index
      }
    }
    if {![llength $bits]} {
      utl::error FLW 921 "pins.tcl: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  }
  return $names
}

# Spread pins evenly along one edge, in the order given
proc spread {names edge first last} {
  set step [expr {($last - $first) / max(1, [llength $names] - 1)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set position $first
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMax] / $dbu}] $position] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list $position 0] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Find the channels and the spine from the macros
set captures {}
set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  if {[string match *u_capture_bank* [$inst getName]]} { lappend captures $entry }
  if {[string match *u_class_table* [$inst getName]]} { lappend tables $entry }
}
set captures [lsort -real -index 0 $captures]
set tables [lsort -real -index 0 $tables]
set capture_channel [list [lindex $captures 1 1] [lindex $captures 2 0]]
set central_channel [list [lindex $tables 1 1] [lindex $tables 2 0]]
set west_column [lindex [lsort -real -index 2 $captures] 0]
set east_column [lindex [lsort -real -index 2 $captures] end]
set spine [expr {([lindex $west_column 3] + [lindex $east_column 2]) / 2}]

# Fill stream on the west edge, in the capture channel clear of the halos
set fill [ports_of {fill_data* fill_valid fill_ready}]
lassign $capture_channel low high
spread $fill west [expr {$low + 25}] [expr {$high - 25}]

# Report stream on the east edge, in the middle of the central channel
set report [ports_of {report_record* report_valid report_ready}]
lassign $central_channel low high
set middle [expr {($low + $high) / 2}]
set span [expr {4.0 * ([llength $report] - 1)}]
spread $report east [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]

# Ring, its clock and reset, and the scan ports along the south band from the west corner
set ring [ports_of {ring_in_data* ring_in_valid ring_in_first ring_out_data* ring_out_valid ring_out_first}]
spread $ring south 40 [expr {40 + 4.0 * ([llength $ring] - 1)}]
spread [ports_of {ring_clk ring_rst_n}] south 200 210
set scan [ports_of {scan_in* scan_out* scan_en scan_mode}]
spread $scan south 250 [expr {250 + 4.0 * ([llength $scan] - 1)}]

# Core clock at the foot of the spine, where its tree starts, and its reset beside it
spread [ports_of {core_rst_n core_clk}] south [expr {$spine - 20}] $spine
if {$spine > $width / 2} {
  utl::error FLW 922 "pins.tcl: the spine lies in the east half"
}
