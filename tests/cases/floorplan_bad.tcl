# Floorplan with four faults

# The floorplan check must fail on this copy of the placed design, which has one capture bank turned to face
# away from its channel, one cell in the keep-out, one fill pin on the north edge and one chained flop
# renamed as a spare and taken off its chain.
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

# Rename a chained flop as a spare and pass its chain from its scan input straight to the next flop
set renamed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set output [[$inst findITerm Q] getNet]
  set input [[$inst findITerm SCD] getNet]
  if {$output eq "NULL" || $input eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD"} continue
    set name [$inst getName]
    $iterm disconnect
    $iterm connect $input
    [$inst findITerm SCD] disconnect
    $inst rename spare_c99_flop_0
    puts "floorplan_bad.tcl: $name renamed spare_c99_flop_0 and taken off its chain"
    set renamed 1
    break
  }
  if {$renamed} break
}

write_db $::env(CASE_OUTPUT)
