# Power of the clock network on the workload

# Sum sign-off's power of every cell between a clock port and its sinks: trunk, gates, balance cells
# and leaves. The registers' own clock pins stay with the registers.
read_db $::env(REPORT_DB)
source [file join [file dirname [info script]] .. flow clock_branches.tcl]
set cells {}
foreach port {core_clk ring_clk} {
  foreach cell [clock_branches::network_cells $port] { dict set cells [string map {\\ {}} [$cell getName]] 1 }
}
set table $::env(REPORT_RUN)/power/instances.tsv
if {![file exists $table]} { error "clock_power.tcl: no power table at $table" }
set channel [open $table]
gets $channel header
if {[lindex [split $header \t] 5] ne "total_w"} { error "clock_power.tcl: $table has no total_w column" }
set total 0.0
set clock 0.0
set found 0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields 5]
  if {![string is double -strict $watts]} { error "clock_power.tcl: unreadable line in $table: $line" }
  set total [expr {$total + $watts}]
  if {[dict exists $cells [lindex $fields 0]]} {
    set clock [expr {$clock + $watts}]
    incr found
  }
}
close $channel
if {$found != [dict size $cells]} {
  error "clock_power.tcl: [expr {[dict size $cells] - $found}] of [dict size $cells] clock network cells are not in $table"
}
puts [format "clock_power.tcl: clock network %.3f mW in %d cells, of %.3f mW in all, on the workload" \
  [expr {$clock * 1e3}] $found [expr {$total * 1e3}]]
