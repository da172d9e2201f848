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

# Extract the wires with the kit's rules and keep them at this corner's scale, as sign-off reads
# them. The SPEF carries the scale in its capacitance unit.
source [file join [file dirname [info script]] signoff_parasitics.tcl]
read_signoff_parasitics $::env(VIEWS_WORK) $kit/rcx_patterns.rules $::env(VIEWS_EXTRACTION_GAP) \
  [dict create $corner [dict get {slow 1.12 fast 0.88} $corner]] single
file copy -force $::env(VIEWS_WORK)/$corner.spef $out/pse_$corner.spef
puts "views.tcl: $corner setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Write the timing model without the clock's source latency, which the top gives
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEWS_LIBRARY)_$corner $out/pse_$corner.lib
puts "views.tcl: wrote $out/pse_$corner.lib and $out/pse_$corner.spef"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pse.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/pse.v
  puts "views.tcl: wrote $out/pse.lef and $out/pse.v"
}
