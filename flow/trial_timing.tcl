# Timing of the state update trial

source $::env(ROUTER_COMMANDS)
read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(TRIAL_REPORT) w]

# Slack over the whole trial
puts $report "trial: worst setup slack [format %.3f [worst_slack -max]] ns, total negative slack [format %.3f [total_negative_slack -max]] ns at the slow corner"

# Walk the worst path: cells, their delay, the wire delay between them and its Manhattan length
with_output_to_variable paths { report_checks -path_delay max -sort_by_slack -fields {input_pins fanout cap slew} -digits 3 -format full_clock_expanded }
set path "Startpoint:[lindex [split [string map {Startpoint: \x01} $paths] \x01] 1]"
set levels 0
set cell_delay 0.0
set wire_delay 0.0
set length 0.0
set previous {}
set in_data 0
regexp {Startpoint: (\S+)} $path -> start
set start [string map {\\[ [ \\] ]} $start]
foreach line [split $path "\n"] {
  if {[string match "*data arrival time*" $line]} break
  if {![regexp {^\s*([-\d.\s]+?)\s+([\^v])\s+(\S+)\s+\((\S+)\)} $line -> numbers edge pin cell]} continue
  if {![string match */* $pin]} continue
  set numbers [regexp -all -inline {[-\d.]+} $numbers]
  set name [string map {\\[ [ \\] ]} $pin]
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm [file tail $name]]
  set box [$iterm getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[llength $numbers] == 5} {
    if {$in_data} {
      incr levels
      set cell_delay [expr {$cell_delay + [lindex $numbers 3]}]
    }
    if {[file dirname $name] eq $start} { set in_data 1 }
  } elseif {$in_data} {
    set wire_delay [expr {$wire_delay + [lindex $numbers 1]}]
    if {[llength $previous]} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
  }
  set previous $point
}
puts $report "trial: worst path [format %d $levels] cells after the launching register, cell delay [format %.3f $cell_delay] ns, wire delay [format %.3f $wire_delay] ns, wire [format %.0f $length] um"
puts $report $path

# Where the time goes on each register that misses
set failures [late_paths -max_count 20]
puts $report $failures
close $report
