# ECO round of the report stream

set kit $::env(KIT_DIR)

# Read both corners and the routed base
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_corner_libraries $kit $::env(ECO_SRAM_VIEWS)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Read the revised constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow parasitics.tcl]

# Keep the constraints for the final stage before this session adds its own
write_sdc [file rootname $::env(ECO_OUTPUT)].sdc

# Bar the cells that the platform bars
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Note every cell, its status and every net's pins as the base has them
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
set base_status {}
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set base_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set base_pins [$net getName] [net_pins $net]
}
set report_ports [get_ports {report_record[*] report_valid report_ready}]
set report_nets [get_nets -of_objects $report_ports]
puts "eco.tcl: [llength $report_nets] report nets, [dict size $base_status] cells in the base"

# Take the fillers out to make room, and open an incremental routing session
remove_fillers
global_route -start_incremental

# Move the report pins and drop the wires that led to the old ones
source [file join [file dirname [info script]] pins.tcl]
foreach net $report_nets {
  set wire [[$block findNet [get_full_name $net]] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Lead each report wire from its cell at the east edge straight up the east strip and west along the
# north band, which hold few cells and wires, rather than across the crowded central channel and spine.
# The band runs midway between the northmost macros and the top of the core. It has rows only east of
# the macros, so the last repeater stands where its rows begin and the wire crosses the band alone.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set band [expr {([[$block getCoreArea] yMax] + $macro_top) / 2.0 / $dbu}]
set strip [[$block getDieArea] xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $band * $dbu && [$box yMax] >= $band * $dbu} {
    set strip [expr {min($strip, [$box xMin])}]
  }
}
set strip [expr {$strip / $dbu + 10.0}]

# Points along a path of corners, at most a repeater distance apart
proc repeater_points {corners spacing} {
  set points [list [lindex $corners 0]]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set steps [expr {max(1, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend points [list [expr {$x1 + ($x2 - $x1) * $step / double($steps)}] [expr {$y1 + ($y2 - $y1) * $step / double($steps)}]]
    }
  }
  return $points
}

# Centre of an instance, in microns
proc centre_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Put the repeaters in from the source of each net to its sink, each behind the one before.
# The base cells keep their size, and the new buffers drive the long wire.
set spacing 360.0
set report_buffers {}
foreach port [get_ports {report_record[*] report_valid report_ready}] {
  set net [get_nets -of_objects $port]
  if {[get_property $port direction] eq "output"} {
    set cell [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    lassign [centre_of $cell] x y
    set corners [list [list $x $y] [list $x $band] [list $strip $band]]
  } else {
    set loads [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"] -filter "ref_name != sg13g2_antennanp"]
    lassign [centre_of [get_full_name [lindex $loads 0]]] x y
    set corners [list [list $strip $band] [list $x $band] [list $x $y]]
  }
  foreach point [repeater_points $corners $spacing] {
    set buffer [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $point \
      -buffer_name eco_report -net_name eco_report]]
    lappend report_buffers $buffer
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]
  }
}
puts "eco.tcl: [llength $report_buffers] repeaters on the report wires, band at y [format %.2f $band] um from x [format %.2f $strip] um"

# Put an antenna diode beside the first repeater of each moved input, as the base has one beside
# each input's port buffer. The base's diode now stands on the wire behind that repeater.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
foreach port [get_ports -filter "direction == input" {report_record[*] report_valid report_ready}] {
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  set reader [lindex [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  set diode [odb::dbInst_create $block $diode_master "[get_full_name $port]_eco_diode"]
  lassign [[$reader getInst] getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "eco.tcl: antenna diode [$diode getName] beside [[$reader getInst] getName]"
}
global_connect

# Freeze every other cell and net, so that repair can only size and add buffers on the report wires.
# The clock nets are among the frozen ones. So are the wires across the band, which has no row for
# another repeater.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $report_buffers]
unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $report_buffers]]]
set_dont_touch [get_nets -of_objects $report_ports]
estimate_parasitics -placement

# Mend what the repeaters leave of the load, slew and length limits, with the margins of the base flow
set_max_capacitance 0.255 [current_design]
repair_design -max_wire_length 400 -cap_margin 15 -slew_margin 10

# Repair setup only if a report path misses a margin, keeping the repeaters where they stand, then hold
# at both corners. Paths between registers are cut for this session alone, so that repair aims at the
# port paths. The base's inner paths are frozen, and those that miss would stop it early.
set report_ends [concat [find_timing_paths -from [get_ports report_ready] -path_delay max] \
  [find_timing_paths -to [get_ports {report_record[*] report_valid}] -path_delay max]]
set report_slack [tcl::mathfunc::min {*}[lmap end $report_ends {get_property $end slack}]]
puts "eco.tcl: report paths before repair, setup [format %.3f $report_slack] ns"
set_false_path -from [all_registers] -to [all_registers]
if {$report_slack < 0.3} {
  repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
}
repair_timing -hold -hold_margin 0.1
puts "eco.tcl: after repair, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns on the port paths"
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Legalize the new cells with every base cell locked in place
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus [dict get $base_status $name]
  }
}
check_placement -verbose

# Drop the wires of every net whose pins changed
set added 0
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [net_pins $net]} continue
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]]} { incr added }
}
puts "eco.tcl: $added cells added, $changed nets to route again"

# Route the changes, then fill and connect the supplies
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# Time the changed ports on the extracted routes at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(ECO_REPORTS)/eco.spef
read_spef $::env(ECO_REPORTS)/eco.spef
set timing [open $::env(ECO_REPORTS)/eco_timing.txt w]
set groups [list \
  fill_data {-from {fill_data[*] fill_valid}} \
  report_record {-to {report_record[*] report_valid}} \
  report_ready {-from report_ready}]
foreach corner {slow fast} {
  foreach {group selection} $groups {
    lassign $selection direction patterns
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $direction [get_ports $patterns] -path_delay $delay -corner $corner -group_path_count 1]
      set slack [get_property [lindex $ends 0] slack]
      set line [format "eco.tcl: %s %s %s slack %.3f ns" $corner $group $check $slack]
      puts $line
      puts $timing $line
    }
  }
}
foreach corner {slow fast} {
  with_output_to_variable paths {
    report_checks -to [get_ports {report_record[*] report_valid}] -path_delay max -corner $corner -fields {fanout cap slew}
    report_checks -from [get_ports report_ready] -path_delay max -corner $corner -fields {fanout cap slew}
  }
  puts $timing $paths
}
close $timing

# Write the ECO database
write_db $::env(ECO_OUTPUT)
puts "eco.tcl: wrote $::env(ECO_OUTPUT)"
