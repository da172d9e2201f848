# Spares out of reach of the metal fix

# Bar every spare gate within 700 um of a DROPPED register, so that the mapping must take spares
# farther than the distance limit allows
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the registers' centres
set registers {}
foreach inst [$block getInsts] {
  if {[string match {u_config_regs.dropped\\\[*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {![llength $registers]} {
  error "metal_fix_far_spares.tcl: no DROPPED register in [$block getName]"
}

# List the spares near any of them
set barred {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c\d+_[a-z0-9]+_\d+$} [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach register $registers {
    if {abs($x - [lindex $register 0]) + abs($y - [lindex $register 1]) <= 700.0} {
      lappend barred [$inst getName]
      break
    }
  }
}
set out [open $::env(CASE_OUTPUT) w]
puts $out $barred
close $out
puts "metal_fix_far_spares.tcl: [llength $barred] spares within 700 um of [llength $registers] DROPPED registers barred"
