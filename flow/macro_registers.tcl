# Read registers at the SRAM pin edges

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo [expr {round(20.0 * $dbu)}]
set depth [expr {round(30.0 * $dbu)}]

# Find the registers that take an SRAM's read data, directly or through up to two gates of small fanout,
# such as the column mux of the capture banks, and the gates between
proc loads_of {net} {
  lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }
}
proc registers_behind {net depth {gates {}}} {
  set cells {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend cells $inst {*}$gates
    } elseif {$depth > 0 && ![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [loads_of [$output getNet]]] <= 2} {
          lappend cells {*}[registers_behind [$output getNet] [expr {$depth - 1}] [concat $gates [list $inst]]]
        }
      }
    }
  }
  return $cells
}
proc read_registers {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[registers_behind [$iterm getNet] 2]
    }
  }
  lsort -unique $cells
}

# Hold each macro's read registers in a band beyond the halo of its pin edge during global placement.
# The pins are on the south edge in R0 and on the north edge in MX. Other cells may share the band.
set core [$block getCoreArea]
set banded 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set registers [read_registers $macro]
  if {![llength $registers]} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set y1 [expr {[$box yMax] + $halo}]
    set y2 [expr {$y1 + $depth}]
  } else {
    set y2 [expr {[$box yMin] - $halo}]
    set y1 [expr {$y2 - $depth}]
  }
  set box_y1 [expr {max($y1, [$core yMin])}]
  set box_y2 [expr {min($y2, [$core yMax])}]

  # A column mux reads two banks whose pins face each other, so its registers may stand in either band
  set free [lmap inst $registers { if {[$inst getGroup] eq "NULL"} { set inst } else continue }]
  if {![llength $free]} {
    set region [[[lindex $registers 0] getGroup] getRegion]
    if {![string match *_read [$region getName]]} continue
    odb::dbBox_create $region [$box xMin] $box_y1 [$box xMax] $box_y2
    puts [format "macro_registers.tcl: band of %s added to %s, y %.1f to %.1f" [$macro getName] [$region getName] \
      [expr {$box_y1 / $dbu}] [expr {$box_y2 / $dbu}]]
    continue
  }
  set name "[string map {. _} [$macro getName]]_read"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $box_y1 [$box xMax] $box_y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $free {
    $group addInst $inst
  }
  incr banded [llength $free]
  puts [format "macro_registers.tcl: %d read registers and gates of %s held from y %.1f to %.1f" [llength $free] [$macro getName] \
    [expr {$box_y1 / $dbu}] [expr {$box_y2 / $dbu}]]
}
puts "macro_registers.tcl: $banded read registers and their gates banded at their macros"

# Hold the fill stream's input registers at the west edge beside their pins, in the capture channel
# clear of the halos. The stream toggles every cycle, so a short path from the pins keeps strong
# repeaters off its 65 nets, and the path from the registers to the banks has the whole cycle.
set fill_registers {}
set fill_low 1e12
set fill_high 0
foreach bterm [$block getBTerms] {
  if {![string match fill_data* [$bterm getName]] && [$bterm getName] ne "fill_valid"} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set fill_low [expr {min($fill_low, [$box yMin])}]
    set fill_high [expr {max($fill_high, [$box yMax])}]
  }
  foreach inst [registers_behind [$bterm getNet] 2] {
    if {[$inst getGroup] eq "NULL"} { dict set fill_registers $inst 1 }
  }
}
if {![dict size $fill_registers]} {
  utl::error FLW 971 "macro_registers.tcl: no register behind the fill stream's pins"
}
set channel_low 0
set channel_high 1e12
foreach macro [$block getInsts] {
  if {![string match *u_capture_bank* [$macro getName]]} continue
  set box [$macro getBBox]
  if {[$box yMax] <= $fill_low} { set channel_low [expr {max($channel_low, [$box yMax] + $halo)}] }
  if {[$box yMin] >= $fill_high} { set channel_high [expr {min($channel_high, [$box yMin] - $halo)}] }
}
set fill_width [expr {round(120.0 * $dbu)}]
set region [odb::dbRegion_create $block fill_input]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $channel_low [expr {[$core xMin] + $fill_width}] $channel_high
set group [odb::dbGroup_create $region fill_input]
foreach inst [dict keys $fill_registers] {
  $group addInst $inst
}
puts [format "macro_registers.tcl: %d fill input registers and gates held at the west edge from y %.1f to %.1f" \
  [dict size $fill_registers] [expr {$channel_low / $dbu}] [expr {$channel_high / $dbu}]]
