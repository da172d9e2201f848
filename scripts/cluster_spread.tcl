# Spread of the recurrence cluster

# Read the placed or routed design
read_db $::env(SPREAD_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Collect the state update's registers and their centres
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match u_nfa_update.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set count [llength $xs]
if {$count == 0} {
  puts "cluster_spread.tcl: FAIL, no register of u_nfa_update in $::env(SPREAD_DB)"
  exit 1
}

# Report the box, the centre and the root-mean-square distance from it
set centre_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
set square 0.0
foreach x $xs y $ys {
  set square [expr {$square + ($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
}
puts [format "cluster_spread.tcl: %d registers from x %.1f to %.1f and y %.1f to %.1f um, centre (%.1f, %.1f), rms distance %.1f um" \
  $count [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
  $centre_x $centre_y [expr {sqrt($square / $count)}]]

# List the longest signal nets that reach a state update register, leaving out the clock nets
set lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 64} continue
  set inside 0
  foreach iterm [$net getITerms] {
    if {[string match u_nfa_update.* [[$iterm getInst] getName]]} { set inside 1; break }
  }
  if {!$inside} continue
  set box [$net getTermBBox]
  lappend lengths [list [$net getName] [expr {([$box dx] + [$box dy]) / $dbu}] [llength [$net getITerms]]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $lengths] 0 9] {
  lassign $entry name length pins
  puts [format "cluster_spread.tcl: net %s, half-perimeter %.1f um, %d pins" $name $length $pins]
}
