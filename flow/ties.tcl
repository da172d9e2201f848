# Shared ties at the SRAM pins

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The floorplan step gives every tied SRAM input a tie cell of its own: about 140 a macro, for the
# unused test inputs. Neighbouring pins of one macro that are tied alike share one tie cell here,
# up to the library's fanout limit of 8 and within 50 um along the edge. The shared ties and their
# nets are kept from later repairs, which would give each pin of a block its own tie again.
set fanout 8
set reach [expr {round(50.0 * $dbu)}]
set removed 0
set shared 0
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {

  # Collect the pins whose net joins one tie cell to this pin alone
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pins [$net getITerms]
    if {[llength $pins] != 2 || [llength [$net getBTerms]]} continue
    foreach pin $pins {
      set driver [$pin getInst]
      if {$driver ne $inst && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        set box [$iterm getBBox]
        lappend tied [list [[$driver getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm $driver]
      }
    }
  }

  # Take the pins of each tie kind in order along the edge, and join each run of neighbours to its middle tie
  foreach kind [lsort -unique [lmap pin $tied {lindex $pin 0}]] {
    set pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $tied $kind]]
    while {[llength $pins]} {
      set first [lindex $pins 0 1]
      set run {}
      while {[llength $pins] && [llength $run] < $fanout && [lindex $pins 0 1] - $first <= $reach} {
        lappend run [lindex $pins 0]
        set pins [lrange $pins 1 end]
      }
      set keep [lindex $run [expr {[llength $run] / 2}]]
      set net [[lindex $keep 2] getNet]
      foreach pin $run {
        if {$pin eq $keep} continue
        lassign $pin - - iterm driver
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        incr removed
      }
      set_dont_touch [get_nets [$net getName]]
      set_dont_touch [get_cells [[lindex $keep 3] getName]]
      incr shared
    }
  }
}
puts "ties.tcl: $removed tie cells at SRAM pins removed, $shared left to serve them"
