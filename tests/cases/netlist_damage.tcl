# Damaged copies of a netlist

# Kind of damage, netlist to read, copy to write, and the register for a loose reset
lassign $argv damage input output register

set channel [open $input]
set text [read $channel]
close $channel

# Start and end of every instance statement of a cell type
proc statements {text pattern} {
  set found {}
  foreach match [regexp -all -indices -inline -line "^\\s*($pattern)\\s+(\\\\\\S+|\[A-Za-z_\]\[\\w\$\]*)\\s*\\(" $text] {
    lassign $match whole
    lappend found [list [lindex $whole 0] [string first ";" $text [lindex $whole 0]]]
  }
  return [lsort -unique -index 0 -integer $found]
}

# Name of the instance in a statement
proc instance_name {text statement} {
  lassign $statement first last
  regexp {^\s*\S+\s+(\S+)} [string range $text $first $last] -> name
  return [string trimleft $name "\\"]
}

# Connect one pin of one statement to a constant, and keep the rest of the text
proc tie_pin {text statement pin value} {
  lassign $statement first last
  set body [string range $text $first $last]
  if {[regsub "\\.$pin\\(\[^()\]*\\)" $body ".$pin\($value\)" body] != 1} {
    puts "netlist damage: FAIL, no pin $pin in [instance_name $text $statement]"
    exit 1
  }
  return [string replace $text $first $last $body]
}

# Give the instance of one statement another name
proc rename_instance {text statement name} {
  lassign $statement first last
  set body [string range $text $first $last]
  regsub {^(\s*\S+\s+)\S+} $body "\\1$name" body
  return [string replace $text $first $last $body]
}

switch -- $damage {
  scan_input {
    # Tie the scan data pin of the middle scan flop, which breaks its chain there
    set flops [statements $text {sg13g2_sdf\w+}]
    set target [lindex $flops [expr {[llength $flops] / 2}]]
    set text [tie_pin $text $target SCD 1'b0]
    set note "scan data pin of [instance_name $text $target] tied low"
  }
  spare_name {
    # Rename a chained flop as a spare, tie its scan data pin low and pass its chain from its scan input
    # straight to the next flop. The flop still drives logic, so the chain count must not take it for a spare.
    set flops [statements $text {sg13g2_sdf\w+}]
    set target ""
    foreach statement [lrange $flops [expr {[llength $flops] / 2}] end] {
      lassign $statement first last
      set body [string range $text $first $last]
      if {![regexp {\.SCD\(([^()]*)\)} $body -> scan_input] || ![regexp {\.Q\(([^()]*)\)} $body -> q_net]} continue
      set q_net [string trim $q_net]
      foreach other $flops {
        lassign $other other_first other_last
        if {[regexp "\\.SCD\\(\\s*[regsub -all {[][\\$.]} $q_net {\\&}]\\s*\\)" [string range $text $other_first $other_last]]} {
          set target $statement
          set next $other
          break
        }
      }
      if {$target ne ""} break
    }
    if {$target eq ""} {
      puts "netlist damage: FAIL, no flop whose output is the next flop's scan input"
      exit 1
    }
    set name [instance_name $text $target]
    set following [instance_name $text $next]
    set edits [list [list $next SCD $scan_input ""] [list $target SCD 1'b0 spare_c99_flop_0]]
    foreach edit [lsort -decreasing -integer -index {0 0} $edits] {
      lassign $edit statement pin value new_name
      set text [tie_pin $text $statement $pin $value]
      if {$new_name ne ""} { set text [rename_instance $text $statement $new_name] }
    }
    set note "chained flop $name renamed spare_c99_flop_0 and taken off its chain, $following reading its scan input"
  }
  clock_gate_enable {
    # Tie the test enable of the first clock gate, which stops its flops in shift
    set target [lindex [statements $text {sg13g2_slgcp_\w+}] 0]
    set text [tie_pin $text $target SCE 1'b0]
    set note "test enable of clock gate [instance_name $text $target] tied low"
  }
  loose_reset {
    # Tie the reset pin of one register high, which leaves it unknown after the reset
    set target ""
    foreach statement [statements $text {sg13g2_sdf\w+|sg13g2_df\w+}] {
      if {[string match "$register\$*" [instance_name $text $statement]]} { set target $statement }
    }
    if {$target eq ""} {
      puts "netlist damage: FAIL, no register $register"
      exit 1
    }
    set text [tie_pin $text $target RESET_B 1'b1]
    set note "reset pin of [instance_name $text $target] tied high"
  }
  default {
    puts "netlist damage: FAIL, unknown damage '$damage'"
    exit 1
  }
}

set channel [open $output w]
puts $channel "// Damaged copy written by netlist_damage.tcl: $note"
puts -nonewline $channel $text
close $channel
puts "netlist damage: $note, written to $output"
