# Read-back of a revision's hand-off constraints

set kit $::env(KIT_DIR)
set folder $::env(VIEWS_FOLDER)
set prefix $::env(VIEWS_PREFIX)
set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_SDC)
set role $::env(VIEWS_ROLE)
set label "[file tail $sdc] at $corner"
proc fail {message} {
  puts "views_constraints_readback.tcl: FAIL, $message"
  exit 1
}
if {$role ni {full handoff}} {
  fail "VIEWS_ROLE is '$role', neither full nor handoff"
}

# Refuse a hand-off file that still needs another file, and collect its reference pins
set references {}
if {$role eq "handoff"} {
  if {![file isfile $sdc]} {
    fail "no hand-off constraints at $sdc"
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^|[\s;\[\{])source\s} $line]} {
      fail "[file tail $sdc] line $number sources another file: $line"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
      fail "[file tail $sdc] line $number calls a procedure of the sign-off command: $line"
    }
    set written [regexp -all -- {-reference_pin} $line]
    set literal [regexp -all -inline -- {-reference_pin \[get_pins \{([^{}]+)\}\]} $line]
    if {$written != [llength $literal] / 2} {
      fail "[file tail $sdc] line $number gives a reference pin in a form other than \[get_pins {NAME}\]: $line"
    }
    foreach {match name} $literal {
      if {![dict exists $references $name]} {
        dict set references $name $number
      }
    }
  }
  if {![dict size $references]} {
    fail "[file tail $sdc] gives no reference pin, so its port budgets do not count from the clock tree"
  }
}

# Read the views of this corner in a plain timing session
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
if {![dict exists $libraries $corner]} {
  fail "no libraries for corner $corner, only for [dict keys $libraries]"
}
lassign [dict get $libraries $corner] cells sram
set netlist $folder/$prefix.v
set spef $folder/${prefix}_$corner.spef
foreach file [list $netlist $spef] {
  if {![file isfile $file]} {
    fail "no [file tail $file] in $folder"
  }
}
read_liberty $kit/lib/$cells
read_liberty $::env(VIEWS_SRAM)/$sram
read_verilog $netlist
link_design pse
read_spef $spef

# Look up every reference pin on the views' netlist
dict for {name number} $references {
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    fail "[file tail $sdc] line $number names the reference pin $name, which $prefix.v has [llength $found] times"
  }
}
if {[dict size $references]} {
  puts "views_constraints_readback.tcl: $label, [dict size $references] reference pins found in $prefix.v: [dict keys $references]"
}

# Read the constraints, and fail on any message that they give. The full constraints ask the sign-off
# command's procedures for the clock arrivals, so the tree counts as built there. The views were written
# without the driving cells, so VIEWS_DRIVING_CELLS=0 reads the full constraints without them too.
if {$role eq "full"} {
  set ::clock_tree_built 1
}
if {$role eq "full" && [info exists ::env(VIEWS_DRIVING_CELLS)] && !$::env(VIEWS_DRIVING_CELLS)} {
  rename set_driving_cell ignored_set_driving_cell
  proc set_driving_cell {args} {}
}
utl::teeStringBegin
set code [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]
if {$code} {
  fail "[file tail $sdc] stops at an error: $message"
}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
    fail "[file tail $sdc] gives a message while it is read: $line"
  }
}
if {$role eq "handoff" && [info commands at_mean_arrival] ne ""} {
  fail "[file tail $sdc] loaded the procedures of the sign-off command by some other way"
}
set_propagated_clock [all_clocks]

# Read the parasitics again, as sign-off does after constraints that ask for arrivals, and time them
read_spef $spef

# The spare cells' outputs are open and drive no wire, so they are left out of the count by their prefix
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the annotation report of $spef"
}
set bare [expr {$bare - [llength [regexp -all -inline -line {^\s*spare_\S+} $annotation]]}]
if {$bare || $partial} {
  fail "$spef leaves $bare drivers unannotated and $partial partly so"
}

# Time the design and the port paths, whose slack moves with the reference pins
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
  if {![llength $paths]} {
    fail "$::label has no $side path [lindex $args 0] the ports to time"
  }
  get_property [lindex $paths 0] slack
}
set figures [dict create \
  setup [worst_slack -max] \
  "input setup" [worst_path max -from [all_inputs]] \
  "output setup" [worst_path max -to [all_outputs]] \
  "input hold" [worst_path min -from [all_inputs]] \
  "output hold" [worst_path min -to [all_outputs]]]
set summary [join [lmap {name slack} $figures { format "%s %.4f" $name $slack }] ", "]

# Keep the full constraints' figures, or hold the hand-off constraints to them within 1 ps
set record $::env(VIEWS_SLACK)
if {$role eq "full"} {
  set channel [open $record w]
  puts $channel $figures
  close $channel
  puts "views_constraints_readback.tcl: $label with the sign-off procedures, $summary ns"
  exit 0
}
if {![file isfile $record]} {
  fail "no figures of the full constraints at $record"
}
set channel [open $record]
set full [string trim [read $channel]]
close $channel
if {[catch {dict keys $full} names] || [lsort $names] ne [lsort [dict keys $figures]]} {
  fail "$record holds '$full', not the figures of a full read"
}
set widest 0.0
dict for {name slack} $figures {
  set gap [expr {abs($slack - [dict get $full $name])}]
  if {$gap > 0.001} {
    fail [format "%s gives %s slack %.4f ns, the full constraints %.4f ns, %.1f ps apart" \
      $label $name $slack [dict get $full $name] [expr {$gap * 1000}]]
  }
  set widest [expr {max($widest, $gap)}]
}
puts [format "views_constraints_readback.tcl: %s on its own, %s ns, within %.2f ps of the full constraints" \
  $label $summary [expr {$widest * 1000}]]
