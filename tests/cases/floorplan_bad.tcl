# Floorplan with three faults

# The floorplan check must fail on this copy of the placed design, which has one capture bank turned to face
# away from its channel, one cell in the keep-out and one fill pin on the north edge.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Turn the first capture bank
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_capture_bank0* [$inst getName]]} {
    puts "floorplan_bad.tcl: [$inst getName] turned from [$inst getOrient] to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# Move one cell into the keep-out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$die xMax] - 50 * $dbu}] [expr {40 * $dbu}]
    puts "floorplan_bad.tcl: [$inst getName] moved into the keep-out"
    break
  }
}

# Move a fill pin to the north edge
place_pin -pin_name fill_valid -layer Metal2 -location [list 100 [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
puts "floorplan_bad.tcl: fill_valid moved to the north edge"

write_db $::env(CASE_OUTPUT)
