# Synthesis with gatesyn

# Read the key=value words of the command line
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  dict set option $key $value
}
set top [dict get $option top]
set out [dict get $option out]
set platform [dict get $option platform]
file mkdir $out

# Libraries at the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Technology and cell views, so wires are estimated from the process and not from a wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

set_thread_count [dict get $option threads]

# Keep scan flops, latches, clock gates and delay cells out of the mapping.
# Scan flops come in by replacement after the floorplan, and clock gates only from the wrapper.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names, polarity and number, so the RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set parameters {}
foreach parameter [dict get $option parameters] {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}[dict get $option rtl]
read_sdc -read_dir /opt/signoff [dict get $option sdc]

# Keep every clock gate of the wrapper, enabled or not
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth.tcl: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build and write
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/$top.v
write_reference $out/$top.ref.v
