# Wire estimates at the slow corner behind placement

# Price the wires of the slow corner as sign-off will read them once routed. On this design the
# routed wires, as sign-off extracts and scales them, carry 1.27 times the capacitance that the
# platform's values estimate on the placement. Placement itself keeps the platform's values, which
# it was tuned with.
set scale $::env(ESTIMATE_SCALE_SLOW)
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
    set_layer_rc -corner slow -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    incr scaled
  } elseif {[regexp {^set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> ohms farads]} {
    set_wire_rc -corner slow -signal -resistance $ohms -capacitance [expr {$farads * $scale}]
    incr scaled
  }
}
close $channel
if {$scaled < 2} {
  utl::error FLW 951 "late_estimates.tcl: found no wire values to scale in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "late_estimates.tcl: slow corner wire capacitance estimated at $scale times the platform's, $scaled settings"
