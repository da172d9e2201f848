# Area recovery behind the tree

# Give back area where every path through a cell has slack to spare: each data cell whose output
# reads more than the recovery slack in both modes takes the next smaller size of its kind. Cells
# whose output then reads under half of it get their size back, round by round. Every stage here
# times on the same estimates, so the rounds judge the change as the later repairs will see it.
# The clock tree, the port buffers, the hold and delay cells, the scan flops, the spare cells and the
# reset trees keep their sizes, the last since the pins' slack leaves out the reset pins' recovery checks.
set block [ord::get_db_block]
set recovery_slack $::env(RECOVERY_SLACK)

# Collect the gates and buffers that carry the resets
set reset_tree {}
set frontier {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} { lappend frontier $net; break }
  }
}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $reset_tree $driver] || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    dict set reset_tree $driver 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend frontier [$input getNet] }
    }
  }
}

# Read the worst setup slack at a cell's output in the current mode
proc output_slack {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} { return -1 }
  set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
  if {[sta::is_clock $pin]} { return -1 }
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] ? $slack : -1}
}

# Find the cells with slack to spare in both modes and a smaller size of their kind
set candidates {}
set_mode func
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_.+)_(\d+)$} $master -> kind strength] || $strength < 2 || [$inst isDoNotTouch]} continue
  if {[regexp {^(sg13g2_sdf|sg13g2_dlygate|sg13g2_antenna|sg13g2_tie|sg13g2_fill)} $master] || [string match *lgcp* $master]} continue
  if {[regexp {^(clkbuf|clkload|input|output|hold|spare_)} [$inst getName]] || [dict exists $reset_tree $inst]} continue
  set smaller {}
  foreach step {1 2 4 8} {
    if {$step < $strength && [get_lib_cells -quiet ${kind}_$step] ne ""} { set smaller ${kind}_$step }
  }
  if {$smaller ne "" && [output_slack $inst] > $recovery_slack} {
    lappend candidates [list $inst $master $smaller]
  }
}
set_mode shift
set candidates [lmap candidate $candidates { if {[output_slack [lindex $candidate 0]] > $recovery_slack} { set candidate } else continue }]
set_mode func
set area_before [rsz::design_area]
set setup_before [worst_slack -max]
foreach candidate $candidates {
  lassign $candidate inst master smaller
  replace_cell [$inst getName] $smaller
}

# Give the old size back where the output now reads under half the recovery slack, or the net breaks a limit
proc broken_drivers {} {
  set drivers {}
  foreach kind {-max_slew -max_capacitance} {
    with_output_to_variable text {report_check_types {*}$kind -violators}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return $drivers
}
set smaller_cells $candidates
for {set round 1} {$round <= 6} {incr round} {
  set low {}
  foreach mode {func shift} {
    set_mode $mode
    set broken [broken_drivers]
    foreach candidate $smaller_cells {
      set inst [lindex $candidate 0]
      if {[output_slack $inst] < $recovery_slack / 2 || [dict exists $broken [$inst getName]]} { dict set low $inst 1 }
    }
  }
  set_mode func
  if {![dict size $low]} break
  set smaller_cells [lmap candidate $smaller_cells {
    lassign $candidate inst master smaller
    if {[dict exists $low $inst]} {
      replace_cell [$inst getName] $master
      continue
    }
    set candidate
  }]
  puts "recovery.tcl: round $round gave [dict size $low] cells their size back"
}

# Take it all back if the worst slack fell by more than the tolerance. Resized cells change the
# estimates of the nets around them, so the worst path can lose a few hundredths without a smaller
# cell on it; the repairs on the global routes work to the same margins.
set setup_after [worst_slack -max]
if {$setup_after < $setup_before - $::env(RECOVERY_TOLERANCE)} {
  foreach candidate $smaller_cells {
    lassign $candidate inst master smaller
    replace_cell [$inst getName] $master
  }
  puts [format "recovery.tcl: setup fell from %.3f to %.3f ns, so every cell keeps its size" $setup_before $setup_after]
  set smaller_cells {}
}
puts [format "recovery.tcl: %d of %d cells one size smaller, %.0f um2 recovered, setup %.3f ns, %d reset tree cells kept" \
  [llength $smaller_cells] [llength $candidates] [expr {($area_before - [rsz::design_area]) * 1e12}] [worst_slack -max] [dict size $reset_tree]]
