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

# Measure the latency of each mode's reference registers as the model counts it, from an ideal edge
# at the clock pin. Sign-off drives the clock pins with the ports' driving cell, which the model
# leaves out, so the tree's insertion delay of the clock report lies later by that cell's delay.
set latencies $out/pse_latency_$corner.txt
set channel [open $latencies w]
puts $channel "# Mode, clock, latency ns and reference register of the port budgets at the $corner corner"
foreach mode {func shift} {
  set file [file join [file dirname $::env(VIEWS_SDC)] [string map [list _views_ _${mode}_] [file tail $::env(VIEWS_SDC)]]]
  set source [open $file]
  set text [read $source]
  close $source
  set references [lsort -unique [regexp -all -inline {\-clock \S+ -reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set clocks {}
  foreach words $references {
    regexp {^-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]$} $words -> clock pin
    if {$clock in $clocks} {
      error "views.tcl: [file tail $file] gives $clock more than one reference register"
    }
    lappend clocks $clock
    with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $report -> early late]} {
      error "views.tcl: no rising $clock arrival at $pin"
    }
    set latency [format %.4f [expr {($early + $late) / 2}]]
    puts $channel "$mode\t$clock\t$latency\t$pin"
    puts "views.tcl: $corner $mode $clock latency $latency ns at $pin"
  }
  if {[lsort $clocks] ne {core_clk ring_clk}} {
    error "views.tcl: [file tail $file] gives reference registers for '$clocks', not both clocks"
  }
}
close $channel
puts "views.tcl: wrote $latencies"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pse.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/pse.v
  puts "views.tcl: wrote $out/pse.lef and $out/pse.v"
}
