# Timing ECO on the routed design

set kit $::env(KIT_DIR)
set reports $::env(CLOSURE_REPORTS)
set setup_margin $::env(CLOSURE_SETUP_MARGIN)
set hold_margin $::env(CLOSURE_HOLD_MARGIN)
source [file join [file dirname [info script]] signoff_parasitics.tcl]
source $::env(ROUTER_COMMANDS)

# Read both corners and the routed design
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $kit $::env(CLOSURE_SRAM_VIEWS)
read_db $::env(CLOSURE_INPUT)
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Read both modes behind the built tree, with the limits of the flow's repairs
set ::clock_tree_built 1
set_mode func
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set_max_capacitance 0.255 [current_design]
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
set_mode shift
foreach corner {slow fast} {
  define_scene ${corner}_shift -mode shift -liberty [lmap library [get_libs *_${corner}_*] {get_name $library}]
}
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_max_capacitance 0.255 [current_design]
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
source [file join [file dirname [info script]] parasitics.tcl]

# Count broken limits at the library's own, which sign-off holds the design to
set library_slew_limit 2.5074
set library_load_limit 0.3

# Report both modes on the parasitics that sign-off reads: 1.12 and 0.88 times the capacitance at the
# slow and fast corner, over an extraction that reads 0.9875 times the router's own
proc report_slack {stage} {
  set worst {}
  foreach mode {func shift} suffix {{} _shift} {
    set_mode $mode
    set setup [tcl::mathfunc::min {*}[lmap corner {slow fast} {worst_slack -max -scene $corner$suffix}]]
    set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {worst_slack -min -scene $corner$suffix}]]
    set_max_transition $::library_slew_limit [current_design]
    set_max_capacitance $::library_load_limit [current_design]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
    set_max_capacitance 0.255 [current_design]
    puts [format "closure.tcl: %s, %s setup %.3f ns, total %.3f ns at the slow corner, hold %.3f ns, %d limits broken" $stage $mode \
      $setup [total_negative_slack -max -scene slow$suffix] $hold $limits]
    lappend worst $setup $hold $limits
  }
  puts [format "closure.tcl: %s, standard-cell area %.0f um2" $stage [expr {[rsz::design_area] * 1e12 - $::macro_area}]]
  return $worst
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set gap $::env(CLOSURE_EXTRACTION_GAP)
set scales {slow 1.12 fast 0.88}
read_signoff_parasitics $reports/before $kit/rcx_patterns.rules $gap $scales
set before [report_slack "before"]
set_mode func
write_late_paths $reports/failing_before.tsv -slack_max $setup_margin

# Note every cell's place and status and every net's pins as the routed design has them
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
set base_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set base_pins [$net getName] [net_pins $net]
}

# Size and buffer the late paths and pad the early ones, on the sign-off parasitics, and leave the
# clock tree as it is. Cells don't move, so that only the nets of changed cells need new wires.
remove_fillers
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
}
set_mode func
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
set_mode shift
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
set_mode func

# Legalize the new and resized cells with every other cell locked in place
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [$inst getPlacementStatus] eq "PLACED" \
      && [lindex [dict get $base_cells $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $base_cells $name] 0]
  }
}
check_placement -verbose

# Count the changes, and drop the wires of each net whose pins changed or moved
set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] status location master
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} { lappend moved $inst }
}
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closure.tcl: $added cells added, $resized resized, [expr {[llength $moved] - $resized}] moved, [dict size $touched] nets to route again"

# Route the changes, then fill and connect the supplies
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -output_drc $reports/closure_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/closure_antennas.log
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# Report both modes on the new wires
read_signoff_parasitics $reports/after $kit/rcx_patterns.rules $gap $scales
set after [report_slack "after"]
set_mode func
write_late_paths $reports/failing_after.tsv -slack_max $setup_margin

# Keep the routed design as it came if any figure got worse: setup or hold in either mode beyond 0.01 ns
# and 0.005 ns, or more broken limits. Rerouting the changed nets can move the wires of late paths
# beside them, which once cost 0.2 ns.
set worse {}
foreach mode {func shift} first {0 3} {
  lassign [lrange $before $first [expr {$first + 2}]] old_setup old_hold old_limits
  lassign [lrange $after $first [expr {$first + 2}]] new_setup new_hold new_limits
  if {$new_setup < min($old_setup, $setup_margin) - 0.01} { lappend worse "$mode setup" }
  if {$new_hold < min($old_hold, $hold_margin) - 0.005} { lappend worse "$mode hold" }
  if {$new_limits > $old_limits} { lappend worse "$mode limits" }
}
if {[llength $worse]} {
  file copy -force $::env(CLOSURE_INPUT) $::env(CLOSURE_OUTPUT)
  puts "closure.tcl: [join $worse {, }] worse after the ECO, so the routed design is kept as it came in $::env(CLOSURE_OUTPUT)"
} else {
  write_db $::env(CLOSURE_OUTPUT)
  puts "closure.tcl: wrote $::env(CLOSURE_OUTPUT)"
}
