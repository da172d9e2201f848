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

switch -- $damage {
  scan_input {
    # Tie the scan data pin of the middle scan flop, which breaks its chain there
    set flops [statements $text {sg13g2_sdf\w+}]
    set target [lindex $flops [expr {[llength $flops] / 2}]]
    set text [tie_pin $text $target SCD 1'b0]
    set note "scan data pin of [instance_name $text $target] tied low"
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
