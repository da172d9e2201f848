# Wires of the moved report pins

source [file join [file dirname [info script]] timing_session.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Collect the report stream in bit order, record bits first
set bits {}
foreach port [get_ports {report_record[*]}] {
  regexp {\[(\d+)\]$} [get_full_name $port] -> index
  lappend bits $index
}
set ports [lmap index [lsort -integer $bits] { format {report_record[%d]} $index }]
lappend ports report_valid report_ready
if {[llength [get_ports $ports]] != 42} {
  error "port_wires.tcl: [llength [get_ports $ports]] report ports in $label, where the ECO moves 42"
}

# Take the wire of each port from the worst late path through it, rising and falling.
# The wire of an output runs from its driving cell to the port, that of an input from the port to its
# first cell. The input's path starts after the driving cell that the constraints put on the port.
set rows {}
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set delay 0.0
  set cell_slew 0.0
  set cell_pin ""
  foreach edge {rise fall} {
    set through [expr {$direction eq "output" ? "-${edge}_to" : "-${edge}_from"}]
    set end [lindex [find_timing_paths $through $port -path_delay max] 0]
    if {$end eq "" || [llength [$end points]] < 2} {
      error "port_wires.tcl: no $edge path through $name in $label"
    }
    set points [expr {$direction eq "output" ? [lrange [$end points] end-1 end] : [lrange [$end points] 0 1]}]
    lassign $points near far
    set delay [expr {max($delay, [$far arrival] - [$near arrival])}]
    set pin [expr {$direction eq "output" ? [$near pin] : [$far pin]}]
    set cell_pin [get_full_name $pin]
    set cell_slew [expr {max($cell_slew, [get_property $pin slew_max_$edge])}]
  }
  set port_slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]

  # Measure the routed wire of the port's net
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "port_wires.tcl: $name has no routed wire in $def"
  }
  set length [expr {[$wire getLength] / $dbu}]
  lappend rows [list $name $direction $cell_pin $length [expr {$delay * 1e12}] [expr {$cell_slew * 1e3}] [expr {$port_slew * 1e3}]]
}

# Write the table
set table [open $::env(REPORT_TABLE) w]
puts $table "Report pins of $label"
puts $table "Parasitics $spef, constraints $sdc"
puts $table "Wire delay is the late arrival at the far end less that at the near end, with the 5% derate."
puts $table "Delays and slews are the worse of rise and fall."
puts $table ""
set format "%-18s %-9s %-22s %11s %15s %18s %14s"
puts $table [format $format Port Direction "Cell pin" "Length (um)" "Wire delay (ps)" "Cell pin slew (ps)" "Port slew (ps)"]
foreach row $rows {
  lassign $row name direction cell_pin length delay cell_slew port_slew
  puts $table [format $format $name $direction $cell_pin [format %.1f $length] [format %.1f $delay] \
    [format %.1f $cell_slew] [format %.1f $port_slew]]
}
close $table

# Summarize the worst of each column
set longest [lindex [lsort -real -index 3 $rows] end]
set worst_delay [lindex [lsort -real -index 4 $rows] end]
set worst_slew [lindex [lsort -real -index 6 $rows] end]
puts [format "port_wires.tcl: %s: %d pins, longest wire %.1f um (%s), wire delay up to %.1f ps (%s),\
  port slew up to %.1f ps (%s), table %s" $label [llength $rows] [lindex $longest 3] [lindex $longest 0] \
  [lindex $worst_delay 4] [lindex $worst_delay 0] [lindex $worst_slew 6] [lindex $worst_slew 0] $::env(REPORT_TABLE)]
