# Scaled extraction rules
#
# Usage: tclsh scale_rules.tcl RULES OUTPUT FACTOR
# Writes a copy of the kit's extraction rules with every capacitance multiplied by FACTOR. The
# resistance tables and all distances stay as they are.

lassign $argv source output factor
if {[llength $argv] != 3 || ![string is double -strict $factor] || $factor <= 0} {
  puts stderr "scale_rules.tcl: usage: tclsh scale_rules.tcl RULES OUTPUT FACTOR"
  exit 1
}

set input [open $source]
set lines [split [read $input] "\n"]
close $input

# Scale the coupling and fringe columns of each capacitance table
# Lines of a table read: distance, coupling, fringe, resistance. The RESOVER tables hold two
# distances and a resistance, so they are copied unchanged.
set section ""
set scaled 0
set result {}
foreach line $lines {
  if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> kind]} {
    set section $kind
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 4 && [string is double -strict [lindex $fields 0]] && $section ne "RESOVER"} {
    foreach value $fields {
      if {![string is double -strict $value]} {
        puts stderr "scale_rules.tcl: can't read the line '$line'"
        exit 1
      }
    }
    lassign $fields distance coupling fringe resistance
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    incr scaled
  }
  lappend result $line
}
if {$scaled == 0} {
  puts stderr "scale_rules.tcl: no capacitance table found in $source"
  exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "scale_rules.tcl: $scaled table lines of $source scaled by $factor into $output"
