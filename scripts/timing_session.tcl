# Timing session on a sign-off layout

set run $::env(REPORT_RUN)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set kit $::env(KIT_DIR)
set sdc $::env(REPORT_SDC)
set def $run/layout/final.def

# Read the caller's DEF of the same layout where one is named
if {[info exists ::env(REPORT_DEF)]} {
  set def $::env(REPORT_DEF)
}
set spef $run/parasitics/$corner.spef
set label "[file tail [file normalize $run]] $mode $corner"

# Stop at a missing input before anything is read
foreach file [list $def $spef $sdc] {
  if {![file isfile $file]} {
    error "timing_session.tcl: no [file tail $file] for $label, looked for $file"
  }
}

# Read the libraries of this corner alone, as sign-off does
set libraries {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
if {![dict exists $libraries $corner]} {
  error "timing_session.tcl: no libraries for corner $corner, only for [dict keys $libraries]"
}
lassign [dict get $libraries $corner] cells sram
read_liberty $kit/lib/$cells
read_liberty $::env(REPORT_SRAM)/$sram

# Read the sign-off layout from its DEF, since the router cannot read the database that sign-off wrote beside it
foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef} {
  read_lef $kit/lef/$lef
}
read_def $def

# Read the parasitics, the constraints behind the built tree, and the parasitics again.
# The constraints ask for clock arrivals, after which the timer keeps the nets' reduced models from before
# set_load, so sign-off reads the SPEF a second time and this session does the same.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Fail on a SPEF that leaves any driver without its wire. The spare cells' outputs are open, so they
# drive no wire and are left out by their prefix.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "timing_session.tcl: cannot read the annotation report of $spef"
}
set spares [llength [regexp -all -inline -line {^\s*spare_\S+} $annotation]]
puts "timing_session.tcl: $spares open outputs of spare cells left out of the annotation count"
set bare [expr {$bare - $spares}]
if {$bare || $partial} {
  error "timing_session.tcl: $spef leaves $bare drivers unannotated and $partial partly so"
}
puts "timing_session.tcl: $label, layout $def, parasitics $spef, constraints $sdc"
