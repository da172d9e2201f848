# Trim of the clock branches on the routed design

source [file join [file dirname [info script]] clock_balance.tcl]

namespace eval clock_balance {

# Move a new or resized cell that overlaps others to the nearest free place in its own or a nearby
# row, within 60 um. The routed trim legalizes with every other cell locked, so a cell that no
# longer fits where it stands must find a gap itself.
proc place_free {cell} {
  set block [ord::get_db_block]
  set box [$cell getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  lassign [$cell getLocation] x0 y0
  set reach [expr {60 * [$block getDbUnitsPerMicron]}]
  set best {}
  set best_cost 1e18
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set ry [$row_box yMin]
    if {abs($ry - $y0) > $reach || [$row_box xMax] < $x0 - $reach || [$row_box xMin] > $x0 + $reach} continue
    set step [[$row getSite] getWidth]
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $cell} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] >= $ry + [$row_box dy] || [$other_box yMax] <= $ry} continue
      if {[$other_box xMax] < $x0 - $reach || [$other_box xMin] > $x0 + $reach} continue
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
    set taken [lsort -integer -index 0 $taken]
    set start [expr {max([$row_box xMin], $x0 - $reach)}]
    foreach span [concat $taken [list [list [expr {min([$row_box xMax], $x0 + $reach)}] 0]]] {
      lassign $span low high
      if {$low - $start >= $width} {
        set x [expr {min(max($x0, $start), $low - $width)}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $step - 1) / $step) * $step}]
        if {$x + $width <= $low} {
          set cost [expr {abs($x - $x0) + abs($ry - $y0)}]
          if {$cost < $best_cost} { set best [list $x $ry [$row getOrient]]; set best_cost $cost }
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  if {![llength $best]} { error "clock_balance.tcl: no free place within 60 um for [$cell getName]" }
  lassign $best x y orient
  $cell setOrient $orient
  $cell setLocation $x $y
}

# Trim on the routed design: bring every branch to its clock's mean insertion, which keeps the mean
# where it is. The leaves are evened within their branches first, and the chains then change one cell
# each. The clock network is left free of dont_touch, so that the caller can legalize the new and
# resized cells beside their old places, and must keep it again after that.
proc trim {scene threshold} {
  variable tolerance; variable routed
  set routed 1
  clock_branches::keep_network 0
  set saved $tolerance
  set tolerance $threshold
  set evened [even_leaves $scene]
  set times [clock_branches::arrivals $scene]
  set targets {}
  foreach port {core_clk ring_clk} {
    set values {}
    foreach branch [clock_branches::branches $port] {
      foreach iterm [lindex $branch 1] {
        set name [clock_branches::pin_name $iterm]
        if {[dict exists $times $name]} { lappend values [dict get $times $name] }
      }
    }
    dict set targets $port [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock_balance.tcl: %s trim target %.3f ns, the clock's mean insertion" $port [dict get $targets $port]]
  }
  lassign [adjust $scene $targets] changed worst
  set tolerance $saved
  puts [format "clock_balance.tcl: trim, %d leaf buffers resized, largest branch error %.3f ns, %d chains changed" $evened $worst $changed]
  return [expr {$evened + $changed}]
}
}
