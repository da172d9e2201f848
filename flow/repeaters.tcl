# Repeaters on long nets

# The hook scripts that source this live in namespaces of their own and import from this one
namespace eval ::repeaters {
namespace export pin_point add_repeaters

# Pin location in database units
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive each sink that lies far from the net's driver through repeaters of the given cell, evenly
# spaced along an L-shaped path that runs in x first. Each repeater is named from the prefix and a
# counter variable of the caller, which goes on counting from one net to the next.
proc add_repeaters {net name master spacing counter} {
  upvar 1 $counter count
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set driver NULL
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  lassign [pin_point $driver] x0 y0
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_point $iterm] x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set length [expr {($dx + abs($y1 - $y0)) / $dbu}]
    set steps [expr {int(ceil($length / $spacing)) - 1}]
    if {$steps < 1} continue
    $iterm disconnect
    set input $net
    for {set step 1} {$step <= $steps} {incr step} {
      set along [expr {$length * $step / ($steps + 1) * $dbu}]
      if {$along <= $dx} {
        set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx))}]
      }
      set repeater_name "${name}_repeater_[incr count]"
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] $repeater_name]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $input
      set input [odb::dbNet_create $block "${repeater_name}_out"]
      [$repeater findITerm X] connect $input
      lappend repeaters $repeater
    }
    $iterm connect $input
  }
  return $repeaters
}

}
