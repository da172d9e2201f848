# Wire splice and timing of the metal fix

source [file join [file dirname [info script]] metal_fix_wires.tcl]
source [file join [file dirname [info script]] metal_fix_trim.tcl]
set kit $::env(KIT_DIR)
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_corner_libraries $kit $::env(FIX_SRAM_VIEWS)
read_db $::env(FIX_EDITED)
source $::env(FIX_PLAN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Take each routed net's new wire. A net routed anew must stay on Metal1 to Metal3, and one that
# gained a branch must keep its wire above Metal3 shape for shape.
set branched $branched_nets
set faults 0
set wires [open $::env(FIX_WIRES)]
while {[gets $wires line] >= 0} {
  lassign $line name elements
  set net [$block findNet $name]
  set before [upper_shapes $net]
  if {[dict exists $branched $name]} {
    set old [wire_elements [$net getWire]]
    set fills [gap_fills $old $elements $tech $block]
    foreach fill $fills {
      puts "metal_fix_splice.tcl: $name gets a fill on [lindex $fill 1] at [format {%.3f %.3f} [expr {[lindex $fill 3] / 1000.0}] [expr {[lindex $fill 4] / 1000.0}]] um against a gap to its old wire"
    }
    set elements [concat $old $elements $fills]
  }
  wire_build $net $elements
  set after [upper_shapes $net]
  if {![dict exists $upper_before $name] && $before ne $after} {
    incr faults
    puts "metal_fix_splice.tcl: FAIL, $name has [llength $before] shapes above Metal3 before the fix and [llength $after] after, or others"
  }
  set kind [expr {[dict exists $branched $name] ? "branched" : "routed anew"}]
  puts "metal_fix_splice.tcl: $name $kind, [llength $elements] elements, [llength $after] above Metal3"
}
close $wires
dict for {name before} $upper_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [upper_shapes $net] ne $before} {
    incr faults
    puts "metal_fix_splice.tcl: FAIL, $name does not keep its wire above Metal3 from the routed revision"
  }
}
puts "metal_fix_splice.tcl: [dict size $upper_before] nets of the fix compared above Metal3 with the routed revision, $faults changed"
if {$faults} {
  error "metal_fix_splice.tcl: $faults nets changed above Metal3"
}

# Check the routes and antennas of the whole layout
detailed_route -check_only -output_drc $::env(FIX_REPORTS)/fix_drc.rpt -verbose 1
set report [open $::env(FIX_REPORTS)/fix_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
puts "metal_fix_splice.tcl: $violations routing violations in the fixed layout"
# Note each fault, and write the layout all the same, so that sign-off judges the best routed fix
set misses {}
if {$violations} {
  lappend misses "$violations routing violations, listed in $::env(FIX_REPORTS)/fix_drc.rpt"
}
set antennas [check_antennas -report_file $::env(FIX_REPORTS)/fix_antennas.log]
puts "metal_fix_splice.tcl: $antennas antenna violations in the fixed layout"
if {$antennas} {
  lappend misses "$antennas antenna violations, listed in $::env(FIX_REPORTS)/fix_antennas.log"
}
set wiring [check_wiring]
puts "metal_fix_splice.tcl: $wiring wiring faults in the fixed layout"
if {$wiring > 0} {
  lappend misses "check_wiring finds opens or dead ends"
}

# Time the design on the extracted routes at both corners
set ::clock_tree_built 1
read_sdc $::env(FIX_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow parasitics.tcl]
write_sdc [file rootname $::env(FIX_OUTPUT)].sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set fix_pins {}
foreach name $rerouted_nets {
  if {[string match spare_fix_* $name]} {
    lappend fix_pins {*}[get_pins -of_objects [get_nets $name]]
  }
}
set timing [open $::env(FIX_REPORTS)/fix_timing.txt w]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $fix_pins -path_delay $delay -corner $corner -group_path_count 1]
    set line [format "metal_fix_splice.tcl: %s %s slack %.3f ns through the fix, %.3f ns on the design" $corner $check \
      [get_property [lindex $ends 0] slack] [worst_slack -$delay -corner $corner]]
    puts $line
    puts $timing $line
  }
  with_output_to_variable paths {
    report_checks -through $fix_pins -path_delay max -corner $corner -fields {fanout cap slew}
    report_checks -through $fix_pins -path_delay min -corner $corner -fields {fanout cap slew}
  }
  puts $timing $paths
}
close $timing

# Write the fixed database
write_db $::env(FIX_OUTPUT)
puts "metal_fix_splice.tcl: wrote $::env(FIX_OUTPUT)"
if {[llength $misses]} {
  error "metal_fix_splice.tcl: FAIL, [join $misses {; }]"
}
