# Timing of a routed database on sign-off's parasitics

set kit $::env(KIT_DIR)
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_corner_libraries $kit $::env(TIMING_SRAM_VIEWS)
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Read the extraction at sign-off's scale of each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_FOLDER)/$corner.spef
}
puts [format "signoff_timing.tcl: setup %.3f ns, total %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast]]

# List where the time of the worst paths goes
report_failing_paths -format tsv -slack_max 0.1 -max_count 20 -file $::env(TIMING_FOLDER)/late_paths.tsv
puts "signoff_timing.tcl: late paths in $::env(TIMING_FOLDER)/late_paths.tsv"
