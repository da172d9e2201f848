# Timing repair on the extracted routes

# Read the constraints again, so that the port budgets follow the routed tree. Each mode keeps the
# load and slew limits of the repair behind the tree.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set_max_capacitance 0.255 [current_design]
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]

# Add the shift mode at both corners, as behind the tree. Its reset paths run from the ports straight
# to the reset pins and are bound to one core period, which the functional mode never times.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene ${corner}_shift -mode shift -liberty [lmap library [get_libs *_${corner}_*] {get_name $library}]
}
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_max_capacitance 0.255 [current_design]
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]

# Let the repair spend more area on each gain in slack. At its default price it stopped on the routed
# design with most of the die free, where sign-off still read the state update late.
set_opt_config -area_per_period 20

# Repair setup and hold on extracted wires at both corners in both modes, rerouting what changes.
# The rules are scaled to the capacitance that sign-off reads at the slow corner. The fast corner
# then reads more than sign-off does there, which the hold margin covers.
repair_routed_timing -rounds 6 -all_gains -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RULES)]
puts "route_repair.tcl: both modes, setup [format %.3f [worst_slack -max]] ns, total [format %.3f [total_negative_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Leave the functional constraints for the final reports
set_mode func
puts "route_repair.tcl: setup [format %.3f [worst_slack -max]] ns, total [format %.3f [total_negative_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
