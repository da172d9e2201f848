# Cell list of a saved design

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Write each cell's name, master, area, place and the kind of net that it drives
set channel [open $::env(DUMP_OUTPUT) w]
puts $channel "name\tmaster\tarea\tx\ty\tdrives"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set drives none
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set drives data
    foreach reader [[$iterm getNet] getITerms] {
      if {[$reader isInputSignal] && [[$reader getMTerm] getSigType] eq "CLOCK"} { set drives clock }
    }
  }
  puts $channel [format "%s\t%s\t%.4f\t%.2f\t%.2f\t%s" [$inst getName] [$master getName] \
    [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] $drives]
}
close $channel
puts "cell_dump.tcl: [llength [$block getInsts]] cells of $::env(DUMP_DB) in $::env(DUMP_OUTPUT)"
