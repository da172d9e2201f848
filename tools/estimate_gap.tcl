# Setup slack of each end on placement estimates and on sign-off's parasitics

source $::env(ROUTER_COMMANDS)
set kit $::env(KIT_DIR)
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
define_corners slow
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(GAP_SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
read_db $::env(GAP_DB)
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $kit
set ::env(TECH_LEF) $kit/lef/sg13g2_tech.lef
source $::env(GAP_FLOW)/parasitics.tcl

# Time the ends on the placement, with the estimates that the repair behind the tree reads
source $::env(GAP_FLOW)/late_estimates.tcl
estimate_parasitics -placement
puts "estimate_gap.tcl: estimates, setup [format %.3f [worst_slack -max]] ns"
write_late_paths $::env(GAP_OUT)/estimate.tsv -bits -slack_max 2.0

# Time them again on the sign-off parasitics of the same layout
read_spef $::env(GAP_SPEF)
puts "estimate_gap.tcl: sign-off parasitics, setup [format %.3f [worst_slack -max]] ns"
write_late_paths $::env(GAP_OUT)/signoff.tsv -bits -slack_max 2.5
