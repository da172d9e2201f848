# Metal fix wires that reach above Metal3

# Copy the routed wires of the metal fix and lay one segment of the first net again on Metal4.
# The splice must refuse the copy, since the fix may change Metal1 to Metal3 alone.
lassign $argv input output
set source [open $input]
set target [open $output w]
set damaged ""
while {[gets $source line] >= 0} {
  lassign $line name elements
  if {$damaged eq ""} {
    set segment [lsearch -inline -index 0 $elements segment]
    if {[llength $segment]} {
      lappend elements [lreplace $segment 1 1 Metal4]
      set damaged $name
    }
  }
  puts $target [list $name $elements]
}
close $source
close $target
if {$damaged eq ""} {
  error "metal_fix_upper_damage.tcl: no routed segment in $input to damage"
}
puts "metal_fix_upper_damage.tcl: $damaged gains a Metal4 segment in $output"
