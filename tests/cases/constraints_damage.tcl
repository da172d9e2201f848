# Damaged copies of hand-off constraints

# Kind of damage, constraints to read, copy to write
lassign $argv damage input output

set channel [open $input]
set text [read $channel]
close $channel
set core_reference {-clock core_clk -reference_pin \[get_pins \{[^{}]+\}\]}

switch -- $damage {
  missing_pin {
    # Count the core budgets from a register that the netlist lacks
    set missing {-clock core_clk -reference_pin [get_pins {u_missing_register/CLK}]}
    set count [regsub -all -- $core_reference $text $missing text]
  }
  other_register {
    # Count the core budgets from another register of the core tree, the one that sign-off chose on its
    # own extraction at the slow corner, which is also near the mean arrival
    set other {-clock core_clk -reference_pin [get_pins {u_class_lookup.class_bits[39]$_DFF_P_/CLK}]}
    set count [regsub -all -- $core_reference $text $other text]
  }
  misspelt_command {
    # Misspell the command of the output loads, which stops the read at that line
    set count [regsub -line {^set_load } $text {set_loads } text]
  }
  sourced {
    # Source the sign-off command's file again below the title
    set count [regsub {^[^\n]*\n} $text "&source /opt/signoff/sdc.tcl\n" text]
  }
  default {
    puts "constraints damage: FAIL, no damage called $damage"
    exit 1
  }
}
if {!$count} {
  puts "constraints damage: FAIL, $damage damage changes nothing in $input"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "constraints damage: $damage, $count changes, written to $output"
