# Worst slack of each port group

source [file join [file dirname [info script]] timing_session.tcl]

# Name the data ports of each stream, with the count that the RTL gives
set groups {
  fill {
    inputs {fill_data[*] fill_valid}
    outputs {fill_ready}
    count 66
  }
  report {
    inputs {report_ready}
    outputs {report_record[*] report_valid}
    count 42
  }
  ring {
    inputs {ring_in_data[*] ring_in_valid ring_in_first}
    outputs {ring_out_data[*] ring_out_valid ring_out_first}
    count 36
  }
}

# Find the worst path from the inputs and to the outputs of each group, for setup and for hold
dict for {group ports} $groups {
  set inputs [get_ports [dict get $ports inputs]]
  set outputs [get_ports [dict get $ports outputs]]
  set found [expr {[llength $inputs] + [llength $outputs]}]
  if {$found != [dict get $ports count]} {
    error "port_groups.tcl: $group group has $found ports, and the RTL gives it [dict get $ports count]"
  }
  set line "port_groups.tcl: $label $group"
  foreach {check delay} {setup max hold min} {
    set ends {}
    if {[llength $inputs]} {
      lappend ends {*}[find_timing_paths -from $inputs -path_delay $delay -group_path_count 1]
    }
    if {[llength $outputs]} {
      lappend ends {*}[find_timing_paths -to $outputs -path_delay $delay -group_path_count 1]
    }
    if {![llength $ends]} {
      error "port_groups.tcl: no $check path through the $group ports in $label"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    append line [format " %s %.3f ns from %s to %s," $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
  puts [string trimright $line ,]
}
