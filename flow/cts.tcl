# Timing repair behind the clock tree

# Read the constraints again with the tree built, so that the port budgets count from the mean
# clock arrival at the registers. The flow's own constraint path is gone by this step.
# The first mode named takes over the flow's scenes and drops what the flow had read.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] recurrence_margin.tcl]
source [file join [file dirname [info script]] late_estimates.tcl]
estimate_parasitics -placement

# Bring every clock branch to its clock's target with delay cells below its root
source [file join [file dirname [info script]] clock_balance.tcl]
clock_branches::report "before balance" slow
clock_balance::balance slow 6
clock_branches::report "balanced" slow
clock_branches::report "balanced" fast

# Keep the repairs off the clock network: its trunk, balance cells and leaves are placed and sized on
# purpose, and the timing ECO's trim is the only later change to them
set clock_cells [clock_branches::keep_network 1]
puts "cts.tcl: $clock_cells clock network cells kept from the repairs"

# Rebuild the write data to the SRAMs along the macro rows, with its hold padding
source [file join [file dirname [info script]] write_data_tree.tcl]
clock_branches::report "after the write data trees" slow

# Hold the spare cells where placement left them. The timing repair legalizes the cells around the
# registers that it moves, and with the spares free it carried one cluster 174 um across a macro row.
# The spares take no part in timing, so nothing is lost by fixing them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
puts "cts.tcl: before repair, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Keep loads 15% under their limits to the end of the flow, since sign-off reads 1.106 times the
# router's extracted capacitance at the slow corner. Keep data slews a fifth under the slow library's
# table point of 1.263 ns, since the repair's reading of a slew can be that much under sign-off's.
set_max_capacitance 0.255 [current_design]
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
repair_design
clock_branches::report "after the design repair" slow

# Repair setup, then hold at both corners. Nearly all ends that miss their target here are the state
# update's, so the setup repair may take more rounds and pay more area for time than by default: at
# the default effort and price it stopped 0.5 ns short of the state update's margin. The price goes
# back to the default for the later stages, which keep it in the database.
source $::env(ROUTER_COMMANDS)
set_repair_effort $::env(TREE_REPAIR_EFFORT) $::env(TREE_AREA_PER_PERIOD)
repair_timing_helper -setup
repair_timing_helper -hold
puts "cts.tcl: functional repair, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
clock_branches::report "after the functional repair" slow

# Add the shift mode at both corners and repair its hold too. Functional mode holds the scan inputs
# at 0, so the paths from scan_in to the first flop of each chain are timed only here.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene ${corner}_shift -mode shift -liberty [lmap library [get_libs *_${corner}_*] {get_name $library}]
}
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts.tcl: both modes before shift repair, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
repair_timing_helper -hold
puts "cts.tcl: both modes after shift repair, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Give back area where paths have slack to spare
source [file join [file dirname [info script]] recovery.tcl]
clock_branches::report "after the recovery" slow

# Check setup with both modes loaded, and mend it where the hold cells and the smaller cells took some
if {[worst_slack -max] < 0} {
  repair_timing_helper -setup
  repair_timing_helper -hold
}
set_repair_effort normal 1.2

# Put an antenna diode beside the port buffer or clock root of each input. The abstract then states
# a diffusion area on every input pin beside its gate area, so the top's router counts each input as
# protected and can bring a wire of any length and layer to it without a diode of its own.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set readers [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {![llength $readers]} continue
  set diode [odb::dbInst_create $block $diode_master "[regsub {\[(\d+)\]$} [$bterm getName] {_\1}]_diode"]
  lassign [[[lindex $readers 0] getInst] getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  set_dont_touch [get_cells [$diode getName]]
  incr diodes
}
global_connect
puts "cts.tcl: $diodes input diodes placed beside their port buffers"

# Legalize the new cells, and leave the functional constraints for the later stages
set_mode func
detailed_placement
estimate_parasitics -placement
clock_branches::report "after legalization" slow
check_placement -verbose
estimate_parasitics -placement
puts "cts.tcl: after repair, setup [format %.3f [worst_slack -max]] ns, total [format %.3f [total_negative_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
