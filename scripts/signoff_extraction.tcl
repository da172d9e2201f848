# Extraction of a final DEF as sign-off makes it

set kit $::env(KIT_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(EXTRACTION_DEF)

# Give the cuts the resistance that sign-off gives them, which is the technology LEF's
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules at their own scale
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACTION_SPEF)
puts "signoff_extraction.tcl: wrote $::env(EXTRACTION_SPEF)"
