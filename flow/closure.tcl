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

# Count broken limits at the library's own, which sign-off holds the design to. A load limit on the
# design would apply to every pin, where the library gives each drive strength its own (300 fF for
# size 1, 600 fF for size 2 and so on), so the design's limit is lifted far above them all for the count.
# The count takes in every mode, so both modes must have the library's limits while it runs: with the
# other mode still at 255 fF it counted some 400 pins on run r4a, where sign-off counts 9.
set library_slew_limit 2.5074
set library_load_limit 1000.0
proc set_limits {load slew} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_capacitance $load [current_design]
    set_max_transition $slew [current_design]
  }
}

# Report both modes on the parasitics that sign-off reads: 1.12 and 0.88 times the capacitance at the
# slow and fast corner, over an extraction that reads 0.9875 times the router's own
proc report_slack {stage} {
  set_limits $::library_load_limit $::library_slew_limit
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  set_limits 0.255 $::env(DATA_SLEW_LIMIT)
  set worst {}
  foreach mode {func shift} suffix {{} _shift} {
    set_mode $mode
    set setup [tcl::mathfunc::min {*}[lmap corner {slow fast} {worst_slack -max -scene $corner$suffix}]]
    set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {worst_slack -min -scene $corner$suffix}]]
    puts [format "closure.tcl: %s, %s setup %.3f ns, total %.3f ns at the slow corner, hold %.3f ns" $stage $mode \
      $setup [total_negative_slack -max -scene slow$suffix] $hold]
    lappend worst $setup $hold $limits
  }
  puts [format "closure.tcl: %s, %d pins over the library's limits in either mode, standard-cell area %.0f um2" $stage $limits \
    [expr {[rsz::design_area] * 1e12 - $::macro_area}]]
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
proc note_design {} {
  set ::base_cells {}
  foreach inst [$::block getInsts] {
    dict set ::base_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::base_pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set ::base_pins [$net getName] [net_pins $net]
  }
}

# Legalize the new and resized cells with every other cell locked in place, drop the wires of each
# net whose pins changed or moved, route the changes, fill, and report both modes on the new wires
proc route_changes {stage} {
  set block $::block
  set base_cells $::base_cells
  set base_pins $::base_pins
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
  puts "closure.tcl: $stage, $added cells added, $resized resized, [expr {[llength $moved] - $resized}] moved, [dict size $touched] nets to route again"

  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $::reports/${stage}_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::reports/${stage}_antennas.log
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement -verbose

  read_signoff_parasitics $::reports/$stage $::kit/rcx_patterns.rules $::gap $::scales
  set figures [report_slack $stage]
  set_mode func
  write_late_paths $::reports/failing_$stage.tsv -slack_max $::setup_margin
  return $figures
}

# List the figures of a stage that are worse than those it started from: setup or hold in either mode
# beyond 0.01 ns and 0.005 ns, or more broken limits
proc worse_figures {old new} {
  set worse {}
  foreach mode {func shift} first {0 3} {
    lassign [lrange $old $first [expr {$first + 2}]] old_setup old_hold old_limits
    lassign [lrange $new $first [expr {$first + 2}]] new_setup new_hold new_limits
    if {$new_setup < min($old_setup, $::setup_margin) - 0.01} { lappend worse "$mode setup" }
    if {$new_hold < min($old_hold, $::hold_margin) - 0.005} { lappend worse "$mode hold" }
    if {$new_limits > $old_limits} { lappend worse "$mode limits" }
  }
  return $worse
}

# Write a round's design if none of its figures is worse than the last kept ones, or else say which
# are and keep the design before it. Return the worse figures.
proc keep_round {kept_name figures change written} {
  upvar 1 $kept_name kept
  set worse [worse_figures $kept $figures]
  if {[llength $worse]} {
    puts "closure.tcl: [join $worse {, }] worse after $change, so $::env(CLOSURE_OUTPUT) keeps the design before it"
  } else {
    write_db $::env(CLOSURE_OUTPUT)
    puts "closure.tcl: wrote $::env(CLOSURE_OUTPUT)$written"
    set kept $figures
  }
  return $worse
}

# Read the pins that sign-off found over a load or slew limit, in any mode and at any corner, from
# its limit reports, and return their nets
proc signoff_limit_nets {folder} {
  set files [glob -nocomplain $folder/*/*/max_capacitance.rpt $folder/*/*/max_slew.rpt]
  if {![llength $files]} {
    utl::error FLW 971 "closure.tcl: no max_capacitance.rpt or max_slew.rpt under $folder"
  }
  set nets {}
  foreach file $files {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        utl::error FLW 972 "closure.tcl: $file names $name, which the routed design lacks"
      }
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
    close $channel
  }
  return [dict values $nets]
}

# Size and buffer the nets over a limit in either mode, at the library's own load limits with the
# flow's margin of 15% and within 80% of its slew limit. The functional mode holds the scan inputs and
# scan_en at 0 and checks no limit on their nets, so the repair runs in the shift mode, which sees every
# net. With a list of nets from sign-off every other cell and net is frozen: the router reads some 200
# nets over the repairs' working limit of 255 fF where sign-off reads 3, and repairing them all once
# cost 2.1 ns of setup.
note_design
remove_fillers
global_route -start_incremental
set_limits $library_load_limit $library_slew_limit
set_mode shift
set signoff_limits [expr {[info exists ::env(CLOSURE_SIGNOFF_LIMITS)] ? $::env(CLOSURE_SIGNOFF_LIMITS) : ""}]
if {$signoff_limits ne ""} {
  set listed [signoff_limit_nets $signoff_limits]
  puts "closure.tcl: sign-off lists [llength $listed] nets over a limit: [lsort [lmap net $listed {get_full_name $net}]]"
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach net $listed {
    unset_dont_touch $net
    unset_dont_touch [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  }
}
repair_design -cap_margin 15 -slew_margin 20
if {$signoff_limits ne ""} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}
set_limits 0.255 $::env(DATA_SLEW_LIMIT)
set limits [route_changes "limits"]
set_mode func
set worse [worse_figures $before $limits]
if {[llength $worse]} {
  file copy -force $::env(CLOSURE_INPUT) $::env(CLOSURE_OUTPUT)
  puts "closure.tcl: [join $worse {, }] worse after the limit repair, so the routed design is kept as it came in $::env(CLOSURE_OUTPUT)"
  set limits $before
} else {
  write_db $::env(CLOSURE_OUTPUT)
  puts "closure.tcl: wrote $::env(CLOSURE_OUTPUT) with the limits repaired"
}

# Lend clock time to the register ends that still miss the setup margin where the register has room
# on its own hold and on the paths it starts: a cell ahead of its clock pin delays its capture. The
# recurrence ends of the state update are already sized to their limit, and the repairs leave the
# clock tree alone, so a late end there can only wait. One cell stands beside each such register: the
# smallest of the lending cells below whose delay covers the miss, or else the largest that the room
# allows. Each cell needs 0.05 ns beyond its delay at the slow corner on the paths that the register
# starts, and 0.02 ns beyond its delay at the fast corner on its hold; the buffer alone so needs 0.15
# ns and 0.06 ns beyond the margins.
# An input whose paths keep a nanosecond of setup in both modes, the scan input among them, gives
# no bound on the hold room: the repair round after the lending pads its hold, as it does the scan
# chain's other links.
# Ends up to 0.12 ns over the margin are lent time too, and the registers that the spare cells are
# planned for up to 0.47 ns. A metal fix of one gate a bit puts a gate and two legs of wire on the
# paths into those registers, about 0.54 ns with a spare 100 um away (doc/plan.rst, Metal fix), or the
# load of a decode: on the first new base a fix lost 0.14 ns on the configuration read data through
# its address decode, and 0.5 ns on the top bit of DROPPED. The registers that no register cluster
# serves (doc/plan.rst, Spare cells) find their gates only in the lattice, up to about 150 um away,
# which adds 0.718 ns, so they are lent up to 0.72 ns: on release 1.4's first base the fix of ID put
# 0.64 ns on read_data[0] with its gate on the nearest MUX2 spare, 89 um away. The four such
# registers of the plan are matched by name below. The read data, which the fix of ID reads, take a
# target of their own (CLOSURE_READ_DATA_LEND over the margin): on release 1.5's first base the fix found
# its gates for read_data[0] and [1] 170 and 275 um away and missed by up to 0.08 ns at 0.72 ns,
# and 0.95 ns lent them 0.33 and 0.25 ns and met setup on both metal fixes.
source [file join [file dirname [info script]] spare_mix.tcl]
proc spare_far_register_class {name} {
  regexp {^u_(config_regs\.(matches_sent|read_data)|pass_sequencer\.stall_cycles|reporter\.hits)\M} $name
}
set lend_target [expr {$setup_margin + 0.12}]
set fix_lend_target [expr {$setup_margin + 0.47}]
set far_lend_target [expr {$setup_margin + 0.72}]
set read_lend_target [expr {$setup_margin + $::env(CLOSURE_READ_DATA_LEND)}]
set lend_cells {
  sg13g2_buf_1 0.10 0.04
  sg13g2_dlygate4sd1_1 0.25 0.11
  sg13g2_dlygate4sd2_1 0.33 0.15
  sg13g2_dlygate4sd3_1 0.62 0.29
}
set padded_setup 1.0
proc register_lend_target {name} {
  if {[regexp {^u_config_regs\.read_data\M} $name]} {
    return $::read_lend_target
  }
  if {[spare_far_register_class $name]} {
    return $::far_lend_target
  }
  expr {[spare_register_class $name] ? $::fix_lend_target : $::lend_target}
}
proc lend_clock_time {} {
  set lent {}
  set_mode func
  set paths [find_timing_paths -path_delay max -slack_max $::far_lend_target -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set read_ends [get_pins -quiet -of_objects [get_cells -quiet u_config_regs.read_data*] -filter "lib_pin_name == D"]
  if {[llength $read_ends] && $::read_lend_target > $::far_lend_target} {
    lappend paths {*}[find_timing_paths -path_delay max -to $read_ends -slack_max $::read_lend_target -group_path_count 100 \
      -endpoint_path_count 1 -sort_by_slack]
  }
  set seen {}
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[dict exists $seen [get_full_name $end]]} continue
    dict set seen [get_full_name $end] 1
    if {[catch {get_cells -of_objects $end} register] || ![llength $register]} continue
    if {![get_property $register is_sequential]} continue
    if {[[[sta::sta_to_db_inst $register] getMaster] findMTerm GCLK] ne "NULL"} continue
    set target [register_lend_target [get_full_name $register]]
    if {[get_property $path slack] >= $target} continue
    set miss [expr {$target - [get_property $path slack]}]
    set clock_pin ""
    set setup_room 1.0e6
    set hold_room 1.0e6
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set clock_pin $pin
        continue
      }
      set input [expr {[get_property $pin direction] eq "input"}]
      set pin_hold 1.0e6
      set pin_setup 1.0e6
      foreach mode {func shift} {
        set_mode $mode
        foreach {kind value} [list hold [get_property $pin slack_min] setup [get_property $pin slack_max]] {
          if {![string is double -strict $value] || $value >= 1.0e6} continue
          set pin_$kind [expr {min([set pin_$kind], $value)}]
        }
      }
      set_mode func
      if {$input} {
        if {$pin_setup < $::padded_setup} {
          set hold_room [expr {min($hold_room, $pin_hold - $::hold_margin)}]
        }
      } else {
        set setup_room [expr {min($setup_room, $pin_setup - $::setup_margin)}]
      }
    }

    # A register lent time for a fix's margin alone counts each path that it starts against its own
    # end's target, so that it takes no margin from another register of the plan
    if {$clock_pin ne "" && [get_property $path slack] >= $::lend_target} {
      foreach out [find_timing_paths -path_delay max -from $clock_pin -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        set out_target $::setup_margin
        if {![catch {get_cells -of_objects [get_property $out endpoint]} out_register] && [llength $out_register] \
            && [get_property $out_register is_sequential]} {
          set out_name [get_full_name $out_register]
          if {[spare_register_class $out_name] || [spare_far_register_class $out_name]} {
            set out_target [register_lend_target $out_name]
          }
        }
        set setup_room [expr {min($setup_room, [get_property $out slack] - $out_target)}]
      }
    }

    # The smallest cell that covers the miss within the room, or else the largest that fits
    set cell ""
    set delay 0.0
    if {$clock_pin ne ""} {
      foreach {candidate slow fast} $::lend_cells {
        if {$setup_room < $slow + 0.05 || $hold_room < $fast + 0.02} break
        set cell $candidate
        set delay $slow
        if {$slow >= $miss} break
      }
    }
    puts [format "closure.tcl: %s is %.3f ns short, with %.3f ns of room on its paths and %.3f ns on its hold, %s" \
      [get_full_name $end] $miss $setup_room $hold_room \
      [expr {$cell ne "" ? "so its clock waits behind $cell (about $delay ns)" : "so its clock stays"}]]
    if {$cell eq ""} continue
    lassign [[sta::sta_to_db_inst $register] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_lend -net_name clock_lend
    lappend lent [get_full_name $register]
  }
  return $lent
}

# Trim the clock branches on the routed wires before any other change: measure each branch on
# sign-off's extraction, even out its leaves and change one cell of its chain toward its clock's mean,
# in two rounds. A third round, with the level above the leaves evened too, took the skew from
# 0.235 to 0.224 ns and cost 0.11 ns of setup (runs, Release 1.4). The balance on the placement
# estimates cannot foresee the routed trunk, whose long arms read up to 0.3 ns faster, so each round
# is kept whatever it does to the data paths, which the later rounds repair. CLOCK_WINDOW_ROUNDS adds
# rounds of the clock window (flow/clock_trim.tcl), which fit every sink into one window and cost
# the state update's recurrence its setup (runs, Release 1.4, The clock window). Each round writes
# its clock cells' spans to clock_nodes_ROUND.tsv, and the trimmed design's to clock_nodes_trimmed.tsv.
source [file join [file dirname [info script]] clock_trim.tcl]
set offsets [open [file join $reports clock_offsets.txt] w]
puts $offsets "# Register clock pins that the timing ECO delays on purpose, with the delay at the slow corner in ns"
close $offsets

# Repeaters on the clock nets whose far inputs are over the constraints' clock-path slew limit less
# a margin, read at the slow corner on sign-off's extraction (flow/clock_slews.tcl). The margin
# covers this extraction's reading of the far inputs, 0.007 ns under sign-off's at 0.31 ns on release
# 1.6's base, and the trim's changes. Each such net gets a repeater for its far loads and a twin for
# the rest, so that every load waits behind one cell. On the routed wires each twin then takes the
# size that matches its loads to the far ones, and each branch that the round split takes one change
# to its chain back to its mean before the round. The first round comes before the trim, which then
# evens out what is left, and is kept whatever it does to the data paths, as the trim's rounds are,
# since the later rounds repair them. A last round after every other change takes what the trim and
# the repairs left over the target, and is kept only where no figure got worse.
source [file join [file dirname [info script]] clock_slews.tcl]
set clock_slew_target [expr {$::env(CLOSURE_CLOCK_SLEW_LIMIT) - $::env(CLOSURE_CLOCK_SLEW_MARGIN)}]
proc report_clock_slews {stage} {
  set_mode func
  set nets [clock_slews::networks]
  set over [clock_slews::over $nets $::clock_slew_target]
  lassign [clock_slews::worst $nets] slew pin
  puts [format "closure.tcl: %s, clock slew at most %.3f ns at %s, %d input pins over the target of %.3f ns on %d clock nets" \
    $stage $slew $pin [llength $over] $::clock_slew_target [llength $nets]]
  return [llength $over]
}
proc repeat_clock_nets {stage} {
  note_design
  remove_fillers
  global_route -start_incremental
  set_mode func
  set before [clock_branches::arrivals slow]
  clock_branches::keep_network 0
  set splits [clock_slews::repair [clock_slews::networks] $::clock_slew_target $stage]
  clock_branches::keep_network 1
  set figures [route_changes $stage]
  puts "closure.tcl: $stage, [llength [concat {*}$splits]] repeaters on [llength $splits] clock nets"
  if {[llength $splits]} {
    # Match each twin to its far repeater, then bring each branch that they split back to its mean
    # before the round, by one change to its chain, on the routed wires
    note_design
    remove_fillers
    global_route -start_incremental
    set_mode func
    clock_branches::keep_network 0
    set clock_balance::routed 1
    set evened [clock_slews::even_splits $splits slow 0.01]
    set targets [clock_slews::split_branches $splits $before]
    lassign [clock_balance::adjust slow {} 0 $targets] changed worst
    puts [format "closure.tcl: %s, %d twins resized, %d of %d split branches changed, largest error %.3f ns" \
      $stage $evened $changed [dict size $targets] $worst]
    if {$evened || $changed} {
      set figures [route_changes ${stage}_even]
      clock_branches::keep_network 1
    } else {
      global_route -end_incremental
      clock_branches::keep_network 1
    }
    set_mode func
    clock_branches::report $stage slow
  }
  report_clock_slews $stage
  return $figures
}
if {[llength $worse]} {
  puts "closure.tcl: clock repeaters skipped, since the session holds the refused limit repair"
} elseif {[report_clock_slews "before the clock repeaters"]} {
  set limits [repeat_clock_nets clock_repeater]
  write_db $::env(CLOSURE_OUTPUT)
  puts "closure.tcl: wrote $::env(CLOSURE_OUTPUT) with the clock repeaters"
}
if {[llength $worse]} {
  puts "closure.tcl: clock trim skipped, since the session holds the refused limit repair"
} else {
  set window_rounds $::env(CLOCK_WINDOW_ROUNDS)
  for {set round 1} {$round <= 2 + $window_rounds} {incr round} {
    note_design
    remove_fillers
    global_route -start_incremental
    set_mode func
    clock_balance::write_nodes slow [file join $reports clock_nodes_$round.tsv]
    set guard $::env(CLOCK_WINDOW_GUARD)
    if {[catch {expr {$round <= 2 ? [clock_balance::trim slow 0.02] : \
        [clock_balance::fit_window slow $::env(CLOCK_WINDOW_WIDTH) $guard $guard $::env(CLOCK_WINDOW_PAIR_LOSS)]}} changes]} {
      puts $::errorInfo
      error "closure.tcl: the clock trim stopped: $changes"
    }
    if {$changes} {
      set limits [route_changes "trim_$round"]
      clock_branches::keep_network 1
      set_mode func
      puts "closure.tcl: kept clock trim round $round"
    } else {
      global_route -end_incremental
      clock_branches::keep_network 1
      puts "closure.tcl: no clock branch needs a trim in round $round"
      break
    }
  }
  write_db $::env(CLOSURE_OUTPUT)
  set_mode func
  clock_balance::write_nodes slow [file join $reports clock_nodes_trimmed.tsv]
  clock_branches::report "trimmed" slow
}

if {[llength $worse]} {
  puts "closure.tcl: clock lending skipped, since the session holds the refused limit repair"
} else {
  note_design
  remove_fillers
  global_route -start_incremental
  clock_branches::keep_network 0
  set lent [lend_clock_time]
  clock_branches::keep_network 1
  if {[llength $lent]} {
    # Pad the holds that the lending left short, on the inputs whose setup room it did not count
    foreach mode {func shift} {
      set_mode $mode
      repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    }
    set skewed [route_changes "skew"]
    set_mode func
    set worse [keep_round limits $skewed "lending clock time" " with [llength $lent] registers' clocks delayed"]
    if {![llength $worse]} {
      set offsets [open [file join $reports clock_offsets.txt] a]
      set times [clock_branches::arrivals slow]
      foreach register $lent {
        set pin "$register/CLK"
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
        set before [clock_branches::pin_time slow [get_pins [get_full_name $buffer]/A]]
        puts $offsets [format "%s %.3f" $pin [expr {[dict get $times $pin] - $before}]]
      }
      close $offsets
    }
  } else {
    global_route -end_incremental
    puts "closure.tcl: no register end needs clock time"
  }
}

# Setup in both modes, then hold in both, by sizing and buffering without moving cells
proc repair_paths {} {
  foreach mode {func shift} {
    set_mode $mode
    repair_timing -setup -setup_margin $::setup_margin -skip_cell_moves
  }
  foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves
  }
  set_mode func
}

# Size and buffer the late paths and pad the early ones, on the sign-off parasitics, and leave the
# clock tree as it is. Cells don't move, so that only the nets of changed cells need new wires. The
# round starts from the limit repair. If that was refused, the session still holds it and can't take
# it back, so the round is skipped.
if {[llength $worse]} {
  puts "closure.tcl: timing repair skipped, since the session holds the refused limit repair"
} else {
  note_design
  remove_fillers
  global_route -start_incremental

  # The configuration's address registers start the read multiplexer's paths and the enables of the
  # counters' clock gates, and any metal fix of the read data decodes them: the fix of ID hangs up to
  # 200 um of wire (about 40 fF) on each, which cost a size-1 flop 0.16 ns and its next gate 0.07 ns
  # of edge on release 1.4's first base, where the path to a counter's clock gate kept 0.19 ns. A
  # size-2 flop takes about half of that, so each of them gets one.
  set stronger 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_config_regs\.address\[\d+\]} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      replace_cell [string map {\\ {}} [$inst getName]] sg13g2_sdfrbpq_2
      incr stronger
    }
  }
  puts "closure.tcl: $stronger address registers take the size-2 flop"

  repair_paths
  set after [route_changes "after"]

  # Keep the design from the limit repair if any figure got worse. Rerouting the changed nets can move
  # the wires of late paths beside them, which once cost 0.2 ns.
  set worse [keep_round limits $after "the timing repair" ""]
}

# With the clock window, a second round on the wires of the first. Rerouting the changed nets moves
# the wires of late paths beside them, and the window leaves the state update's recurrence the spread
# of one window, where the tree's own spread gave its paths up to 0.2 ns more.
if {![llength $worse] && $::env(CLOCK_WINDOW_ROUNDS) > 0} {
  note_design
  remove_fillers
  global_route -start_incremental
  repair_paths
  set again [route_changes "again"]
  set worse [keep_round limits $again "the second timing repair" ""]
}

# The clock schedule (flow/clock_schedule.tcl), after the timing repair: each round solves the
# register pairs' constraints for the changes of clock arrival that bring every core_clk sink outside
# the offsets into one window at the best setup floor that the window allows, advancing the late
# sinks or delaying the early ones, and builds them with the clock cells below the branch roots.
# CLOCK_SCHEDULE_ROUNDS lists the rounds as direction:width. A round is kept only where no figure got
# worse; the session then holds a refused round and can't take it back, so the rounds stop there and
# the repair is skipped. A timing repair on the new wires follows, kept on the same terms.
if {![llength $worse] && [llength $::env(CLOCK_SCHEDULE_ROUNDS)]} {
  source [file join [file dirname [info script]] clock_schedule.tcl]
  set offsets {}
  set channel [open [file join $reports clock_offsets.txt]]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) ([-0-9.]+)$} $line -> pin offset]} { dict set offsets $pin $offset }
  }
  close $channel
  set round 0
  set scheduled 0
  foreach step $::env(CLOCK_SCHEDULE_ROUNDS) {
    lassign [split $step :] direction width
    incr round
    note_design
    remove_fillers
    global_route -start_incremental
    set_mode func
    if {[catch {clock_schedule::round slow $direction $width $::env(CLOCK_SCHEDULE_MARGIN) \
        $::env(CLOCK_SCHEDULE_TOLERANCE) $offsets} changes]} {
      puts $::errorInfo
      error "closure.tcl: the clock schedule stopped: $changes"
    }
    if {!$changes} {
      global_route -end_incremental
      clock_branches::keep_network 1
      puts "closure.tcl: the clock schedule wants no change in round $round"
      continue
    }
    set figures [route_changes "schedule_$round"]
    clock_branches::keep_network 1
    set_mode func
    clock_balance::write_nodes slow [file join $reports clock_nodes_schedule_$round.tsv]
    clock_schedule::span slow $offsets
    set worse [keep_round limits $figures "clock schedule round $round" ""]
    if {[llength $worse]} break
    incr scheduled
  }
  if {![llength $worse] && $scheduled} {
    note_design
    remove_fillers
    global_route -start_incremental
    repair_paths
    set repaired [route_changes "scheduled"]
    set worse [keep_round limits $repaired "the timing repair after the clock schedule" ""]
  }
}

# The last round of clock repeaters, on what the trim and the repairs left over the target. A session
# that holds a refused round reports what it holds, and the written design was reported where it was kept.
if {[llength $worse]} {
  puts "closure.tcl: last clock repeaters skipped, since the session holds a refused round"
} elseif {[report_clock_slews "after the repairs"]} {
  set repeated [repeat_clock_nets clock_repeater_last]
  set worse [keep_round limits $repeated "the last clock repeaters" " with the last clock repeaters"]
  if {[llength $worse]} {
    puts "closure.tcl: the written design keeps the clock slews reported after the repairs"
  }
}
