# Timing repair behind the clock tree

# Read the constraints again with the tree built, so that the port budgets count from the mean
# clock arrival at the registers. The flow's own constraint path is gone by this step.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
puts "cts.tcl: before repair, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Repair setup, then hold at both corners, and legalize the new cells
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts.tcl: after repair, setup [format %.3f [worst_slack -max]] ns, total [format %.3f [total_negative_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
