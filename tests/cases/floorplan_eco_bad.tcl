# ECO floorplan with one fault

# The floorplan check of the ECO revision must fail on each of these copies of its routed design. CASE_FAULT
# names the fault: pin_off_north, pin_east_half, bits_swapped or keepout_wire.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
set fault $::env(CASE_FAULT)

proc centre_of {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
}

switch $fault {
  pin_off_north {
    # Put report_valid back on the east edge, in the central channel
    place_pin -pin_name report_valid -layer Metal3 -location [list $width [expr {$height / 2}]] -force_to_die_boundary
    puts "floorplan_eco_bad.tcl: report_valid moved to the east edge"
  }
  pin_east_half {
    # Slide the last record bit along the north edge into the east half
    place_pin -pin_name {report_record[39]} -layer Metal2 -location [list [expr {0.75 * $width}] $height] -force_to_die_boundary
    puts "floorplan_eco_bad.tcl: report_record\[39\] moved into the east half of the north edge"
  }
  bits_swapped {
    # Exchange the first two record bits, through a free spot west of the stream
    set first [centre_of {report_record[0]}]
    set second [centre_of {report_record[1]}]
    place_pin -pin_name {report_record[0]} -layer Metal2 -location [list [expr {$first - 20}] $height] -force_to_die_boundary
    place_pin -pin_name {report_record[1]} -layer Metal2 -location [list $first $height] -force_to_die_boundary
    place_pin -pin_name {report_record[0]} -layer Metal2 -location [list $second $height] -force_to_die_boundary
    puts [format "floorplan_eco_bad.tcl: report_record\[0\] now at x %.2f um and report_record\[1\] at x %.2f um" \
      [centre_of {report_record[0]}] [centre_of {report_record[1]}]]
  }
  keepout_wire {
    # Route a new net on Metal2 across the middle of the keep-out
    set net [odb::dbNet_create $block keepout_probe]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer Metal2] ROUTED
    set y [expr {round(0.125 * $height * $dbu)}]
    $encoder addPoint [expr {round(0.85 * $width * $dbu)}] $y
    $encoder addPoint [expr {round(0.95 * $width * $dbu)}] $y
    $encoder end
    puts "floorplan_eco_bad.tcl: net keepout_probe routed on Metal2 through the keep-out"
  }
  default {
    puts "floorplan_eco_bad.tcl: no fault named $fault"
    exit 1
  }
}

write_db $::env(CASE_OUTPUT)
