# Timing repair behind the clock tree

# Read the constraints again with the tree built, so that the port budgets count from the mean
# clock arrival at the registers. The flow's own constraint path is gone by this step.
# The first mode named takes over the flow's scenes and drops what the flow had read.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
puts "cts.tcl: before repair, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Keep loads 15% under their limits to the end of the flow, since sign-off reads 12% more
# capacitance at the slow corner than the router's extraction does
set_max_capacitance 0.255 [current_design]
repair_design

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold
puts "cts.tcl: functional repair, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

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

# Check setup with both modes loaded, and mend it where the hold cells took some
set setup [worst_slack -max]
puts "cts.tcl: both modes after shift repair, setup [format %.3f $setup] ns, hold [format %.3f [worst_slack -min]] ns"
if {$setup < 0} {
  repair_timing_helper -setup
}

# Legalize the new cells, and leave the functional constraints for the later stages
set_mode func
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts.tcl: after repair, setup [format %.3f [worst_slack -max]] ns, total [format %.3f [total_negative_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
