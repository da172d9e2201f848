# Timing repair on the extracted routes

# Read the constraints again, so that the port budgets follow the routed tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold on extracted wires at both corners, rerouting what changes.
# The margins cover the difference between this extraction and the sign-off one.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
puts "route_repair.tcl: setup [format %.3f [worst_slack -max]] ns, total [format %.3f [total_negative_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
