# Hand-off constraints with resolved reference pins

set kit $::env(KIT_DIR)
set corner $::env(VIEWS_CORNER)
set constraints $::env(VIEWS_CONSTRAINTS)
set resolved $::env(VIEWS_RESOLVED)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
}

# Read this corner's libraries alone and the final layout, as the views and sign-off do
lassign [dict get $libraries $corner] cells sram
read_liberty $kit/lib/$cells
read_liberty $::env(VIEWS_SRAM)/$sram
read_db $::env(VIEWS_DB)

# Extract the wires and read them at this corner's scale, as the views' SPEF carries them
source [file join [file dirname [info script]] .. flow signoff_parasitics.tcl]
read_signoff_parasitics $::env(VIEWS_WORK) $kit/rcx_patterns.rules $::env(VIEWS_EXTRACTION_GAP) \
  [dict create $corner [dict get {slow 1.12 fast 0.88} $corner]] single

# Note each answer of at_mean_arrival while the constraints are read. The file that defines it is the
# sign-off command's, and the trace goes on every new definition.
set answers {}
set procedures {}
proc note_answer {command code result operation} {
  lappend ::answers [list [lindex $command 1] $result]
}
proc note_source {command code result operation} {
  if {[info commands at_mean_arrival] eq ""} return
  if {"note_answer" in [join [trace info execution at_mean_arrival]]} return
  lappend ::procedures [file normalize [lindex $command end]]
  trace add execution at_mean_arrival leave note_answer
}
trace add execution source leave note_source

# Read the constraints behind the built tree, as the views do. The views' own constraints are the
# functional ones without their driving cells, as the top reads them: VIEWS_NO_DRIVERS=1 reads them so
# and leaves the driving cells out of the copy, so that sign-off's procedures choose their reference
# pins without the drivers too. On release 1.4's base metal fix they chose an SRAM clock pin then,
# where with the drivers they chose a register, and a copy that kept the register read output hold
# 21.6 ps apart from the constraints read without the drivers.
set no_drivers [expr {[info exists ::env(VIEWS_NO_DRIVERS)] && $::env(VIEWS_NO_DRIVERS)}]
if {$no_drivers} {
  rename set_driving_cell ignored_set_driving_cell
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
trace remove execution source leave note_source
if {![llength $procedures]} {
  error "views_constraints.tcl: $constraints never sourced a file that defines at_mean_arrival"
}
puts "views_constraints.tcl: read $constraints on $::env(VIEWS_DB)"
puts "views_constraints.tcl: $corner setup [format %.3f [worst_slack -max]] ns"

# Turn each answer into words that a session without those procedures can read
proc literal {clock answer} {
  set words {}
  foreach {option value} $answer {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $value -> type]} {
      switch $type {
        Pin { set value "\[get_pins {[get_full_name $value]}\]" }
        Clock { set value [get_name $value] }
        default { error "views_constraints.tcl: at_mean_arrival $clock gave a $type, which has no literal form" }
      }
    }
    lappend words $option $value
  }
  if {"-reference_pin" ni $answer} {
    error "views_constraints.tcl: at_mean_arrival $clock gave '$answer', no reference pin, so the tree was not seen"
  }
  join $words
}

# Copy a constraint file with the sign-off command's source line dropped, every other source line
# replaced by the file that it reads, and each expansion of an answer written out
set bound {}
set used 0
proc resolve {file} {
  global answers bound used
  set lines {}
  set channel [open $file]
  foreach line [split [string trimright [read $channel] \n] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> path]} {
      if {[file normalize $path] in $::procedures} {
        lappend lines "# Port budgets count from the register nearest the mean clock arrival of the final layout" \
          "# at the $::corner corner."
      } else {
        lappend lines {*}[resolve $path]
      }
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      lassign [lindex $answers $used] asked answer
      if {$asked ne $clock} {
        error "views_constraints.tcl: at_mean_arrival call [expr {$used + 1}] names $clock in the text, '$asked' in the session"
      }
      dict set bound $variable [literal $clock $answer]
      incr used
      puts "views_constraints.tcl: [file tail $file] $variable is [dict get $bound $variable]"
      continue
    }
    if {$::no_drivers && [regexp {^\s*set_driving_cell\M} $line]} continue
    dict for {variable words} $bound {
      regsub -all "\\{\\*\\}\\\$$variable\\M" $line [string map {\\ \\\\ & \\&} $words] line
    }
    lappend lines $line
  }
  close $channel
  return $lines
}
set lines [resolve $constraints]
if {$used != [llength $answers]} {
  error "views_constraints.tcl: the session called at_mean_arrival [llength $answers] times, the text $used times"
}

# Refuse a copy that still needs another file
foreach line $lines {
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(^|[\s;\[\{])source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    error "views_constraints.tcl: the copy of $constraints still needs another file: $line"
  }
}
set channel [open $resolved w]
puts $channel [join $lines \n]
close $channel
puts "views_constraints.tcl: wrote $resolved, [llength $answers] calls of at_mean_arrival resolved"
