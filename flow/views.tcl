# Hand-off views of one corner

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set kit $::env(KIT_DIR)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
}

# Read this corner's libraries alone, since a session with several corners gives every view the
# slow corner's clock-to-output times
lassign [dict get $libraries $corner] cells sram
read_liberty $kit/lib/$cells
read_liberty $::env(VIEWS_SRAM)/$sram
read_db $::env(VIEWS_DB)

# Constraints without the driving cells, which name the slow library
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Extract and keep the parasitics of this corner.
# The kit's extraction rules hold a single model, so both corners read the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/pse_$corner.spef
read_spef $out/pse_$corner.spef
puts "views.tcl: $corner setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Write the timing model without the clock's source latency, which the top gives
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pse_$corner $out/pse_$corner.lib
puts "views.tcl: wrote $out/pse_$corner.lib and $out/pse_$corner.spef"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pse.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/pse.v
  puts "views.tcl: wrote $out/pse.lef and $out/pse.v"
}
