# Floorplan and scan check

# The database comes by CHECK_DB. CHECK_STAGE is floorplan (utilization as the flow defines it, before any
# repair), placed (cells out of the keep-out, and the scan chains) or routed (the same on a routed database).
# CHECK_REVISION is base, the default, or eco, whose report stream lies on the north edge.
set stage $::env(CHECK_STAGE)
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
if {$stage ni {floorplan placed routed} || $revision ni {base eco}} {
  puts "check_floorplan: FAIL, no such stage $stage or revision $revision"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0
puts "check_floorplan: $stage database of the $revision revision, $::env(CHECK_DB)"

# Print one result and count the misses
proc verdict {item ok detail} {
  upvar #0 misses misses
  if {$ok} {
    puts "check_floorplan: $item ok ($detail)"
  } else {
    puts "check_floorplan: $item MISS ($detail)"
    incr misses
  }
}

proc um {value} {
  format %.2f [expr {$value / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Outline
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
verdict outline [expr {abs($width / $height - 1.5) < 0.001}] "die $width x $height um, ratio [format %.4f [expr {$width / $height}]]"

# Utilization: cells and macros over the whole core
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100 * $area / ([$core dx] / $dbu * [$core dy] / $dbu)}]

  # Whole rows and the floorplan step's own buffers move it by a few tenths of a point
  verdict utilization [expr {abs($utilization - 46.0) <= 0.5}] "[format %.2f $utilization]% against 46%"
}

# Macros: two columns with the spine between, rows in their bands, pins facing the channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict "macro count" [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"
set rows {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {u_capture_bank(\d)} $name -> index]} {
    set row [expr {$index < 2 ? "capture_a" : "capture_b"}]
    set orient [expr {$index < 2 ? "MX" : "R0"}]
  } elseif {[regexp {u_class_table(\d)} $name -> index]} {
    set row [expr {$index >= 2 ? "table_a" : "table_b"}]
    set orient [expr {$index >= 2 ? "MX" : "R0"}]
  } else {
    verdict "macro $name" 0 "belongs to no band"
    continue
  }
  verdict "orientation $name" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], wanted $orient"
  verdict "status $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bands {}
foreach row {capture_a capture_b table_a table_b} {
  if {![dict exists $rows $row] || [llength [dict get $rows $row]] != 2} {
    verdict "row $row" 0 "does not hold two macros"
    continue
  }
  lassign [lsort -integer -index 0 [dict get $rows $row]] west east
  verdict "row $row" [expr {[lindex $west 1] == [lindex $east 1]}] "bottom at [um [lindex $west 1]] and [um [lindex $east 1]] um"
  set spine [expr {([lindex $east 0] - [lindex $west 2]) / $dbu}]
  verdict "spine $row" [expr {abs($spine - 100.0) < 0.01}] "[format %.2f $spine] um between the columns"
  dict set bands $row [list [lindex $west 1] [lindex $west 3]]
  if {$row eq "capture_a"} {
    set east_edge [expr {[lindex $east 2] / $dbu}]
  }
}
if {[dict size $bands] == 4} {
  set south [expr {[lindex [dict get $bands capture_a] 0] / $dbu}]
  set capture_channel [expr {([lindex [dict get $bands capture_b] 0] - [lindex [dict get $bands capture_a] 1]) / $dbu}]
  set gap [expr {([lindex [dict get $bands table_a] 0] - [lindex [dict get $bands capture_b] 1]) / $dbu}]
  set central [expr {([lindex [dict get $bands table_b] 0] - [lindex [dict get $bands table_a] 1]) / $dbu}]
  set north [expr {$height - [lindex [dict get $bands table_b] 1] / $dbu}]
  verdict "south band" [expr {$south >= 80.0}] "[format %.2f $south] um"
  verdict "capture channel" [expr {$capture_channel >= 110.0}] "[format %.2f $capture_channel] um"
  verdict "back-to-back gap" [expr {$gap >= 20.0}] "[format %.2f $gap] um"
  verdict "central channel" [expr {$central >= 400.0}] "[format %.2f $central] um"
  verdict "north band" [expr {$north >= 60.0}] "[format %.2f $north] um"
  verdict "east column clear of the keep-out" [expr {$east_edge + 20.0 <= 0.8 * $width + 0.005}] \
    "halo ends at [format %.2f [expr {$east_edge + 20.0}]] um, keep-out starts at [format %.2f [expr {0.8 * $width}]] um"
}

# Keep-out: a fifth of the width by a quarter of the height in the southeast corner
set keepout [list [expr {round(0.8 * $width * $dbu)}] 0 [$die xMax] [expr {round(0.25 * $height * $dbu)}]]
proc overlaps {box area} {
  lassign $area x1 y1 x2 y2
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
proc covers {box area} {
  lassign $area x1 y1 x2 y2
  expr {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2}
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers $box $keepout]} { lappend covered [[$box getTechLayer] getName] }
}
foreach layer {Metal1 Metal2 Metal3} {
  verdict "keep-out obstruction $layer" [expr {$layer in $covered}] "routing obstruction over the whole keep-out"
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] [list [lindex $keepout 0] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [lindex $keepout 3]]]} {
    set blocked 1
  }
}
verdict "keep-out blockage" $blocked "hard placement blockage over the keep-out in the core"
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
}
verdict "keep-out cells" [expr {![llength $intruders]}] "[llength $intruders] cells inside[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"
set metal {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {$layer ne "NULL" && [$layer getName] in {Metal1 Metal2 Metal3} && [overlaps $shape $keepout]} {
          lappend metal "[$net getName] on [$layer getName]"
        }
      }
    }
  }
}
# Signal wires, on a routed database
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![overlaps [$wire getBBox] $keepout]} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      if {$layer ne "NULL" && [$layer getName] in {Metal1 Metal2 Metal3} && [overlaps $shape $keepout]} {
        lappend metal "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {Metal1 Metal2 Metal3} && [overlaps $box $keepout]} {
        lappend metal "pin [$bterm getName]"
      }
    }
  }
}
verdict "keep-out metal" [expr {![llength $metal]}] "[llength $metal] shapes on Metal1 to Metal3[expr {[llength $metal] ? ", such as [lindex $metal 0]" : ""}]"

# Pins: edge, band and bit order
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc pins_of {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend found $bterm }
    }
  }
  return $found
}
proc in_order {patterns axis} {
  foreach pattern $patterns {
    set bits {}
    foreach bterm [pins_of [list $pattern]] {
      if {![regexp {\[(\d+)\]$} [$bterm getName] -> index]} continue
      set box [$bterm getBBox]
      lappend bits [list $index [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}]]
    }
    set last -1
    foreach bit [lsort -integer -index 0 $bits] {
      if {[lindex $bit 1] <= $last} { return 0 }
      set last [lindex $bit 1]
    }
  }
  return 1
}
set sides {
  fill {west {fill_data* fill_valid fill_ready} y}
  report {east {report_record* report_valid report_ready} y}
  south {south {ring_in* ring_out* core_clk ring_clk core_rst_n ring_rst_n scan_en scan_mode scan_in* scan_out*} x}
}
if {$revision eq "eco"} {
  dict set sides report {north {report_record* report_valid report_ready} x}
}
foreach {group entry} $sides {
  lassign $entry edge patterns axis
  set wrong {}
  set count 0
  foreach bterm [pins_of $patterns] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set box [$bterm getBBox]
    set where [edge_of $bterm]
    if {$where ne $edge} {
      lappend wrong "[$bterm getName] on $where"
    } elseif {$group eq "fill" && [info exists capture_channel]} {
      set low [lindex [dict get $bands capture_a] 1]
      set high [lindex [dict get $bands capture_b] 0]
      if {[$box yMin] < $low || [$box yMax] > $high} { lappend wrong "[$bterm getName] outside the capture channel" }
    } elseif {$group eq "report" && $edge eq "east" && [info exists central]} {
      set low [lindex [dict get $bands table_a] 1]
      set high [lindex [dict get $bands table_b] 0]
      if {[$box yMin] < $low || [$box yMax] > $high} { lappend wrong "[$bterm getName] outside the central channel" }
    } elseif {$edge in {south north} && [$box xMax] > [$die xMax] / 2} {
      lappend wrong "[$bterm getName] in the east half"
    }
  }
  verdict "pins $group" [expr {$count && ![llength $wrong]}] "$count pins on the $edge edge[expr {[llength $wrong] ? ", but [lindex $wrong 0]" : ""}]"
  verdict "bit order $group" [in_order $patterns $axis] "buses rise along $axis"
}

# Check the whole report stream in the ECO revision, record bits, then valid, then ready, from west to east
if {$revision eq "eco"} {
  set last -1
  set ordered 1
  foreach pattern {report_record* report_valid report_ready} {
    set bits {}
    foreach bterm [pins_of [list $pattern]] {
      set index 0
      regexp {\[(\d+)\]$} [$bterm getName] -> index
      lappend bits [list $index [[$bterm getBBox] xMin]]
    }
    foreach bit [lsort -integer -index 0 $bits] {
      if {[lindex $bit 1] <= $last} { set ordered 0 }
      set last [lindex $bit 1]
    }
  }
  verdict "stream order report" $ordered "record bits, report_valid and report_ready rise along x"
}

# Keep every other pin off the north edge
set allowed {}
foreach {group entry} $sides {
  if {[lindex $entry 0] eq "north"} { lappend allowed {*}[pins_of [lindex $entry 1]] }
}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [edge_of $bterm] eq "north" && $bterm ni $allowed} { lappend north [$bterm getName] }
}
verdict "north edge" [expr {![llength $north]}] "[llength $north] pins[expr {[llength $allowed] ? " besides the report stream" : ""}]"

# Routing layers of the flow's settings and of the supply against the specification's limits
set limits [read [open signoff/pse.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set settings [read [open flow/config.mk]]
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
verdict "signal layers" [expr {$max_layer eq $top_layer}] "routing up to $max_layer, limit $top_layer"
set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set above {}
set supply_pins {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
  }
}
verdict "supply layers" [expr {![llength $above]}] "[llength $above] shapes[expr {[llength $above] ? ", such as [lindex $above 0]" : ""}]"
verdict "supply pins" [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq $top_supply_layer}] "on [lsort -unique $supply_pins]"

# Scan chains, traced from each scan_in through buffers and scan flops to its scan_out
source [file join [file dirname [info script]] .. flow clock_port.tcl]
proc data_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
# Next scan flop, or the chain's scan_out, behind a net and the buffers, delay cells and inverter pairs
# that repairs put on it, and the AND gate with scan_mode ahead of the scan_out. An inverter flips the
# polarity, and a step counts only at the true one.
proc chain_step {net port} {
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port && !$inverted} { return [list end $port] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && !$inverted} { return [list flop $inst] }
      if {[string match sg13g2_and2_* $master] && $pin in {A B}} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        if {[clock_port [$other getNet]] eq "scan_mode"} {
          lappend nets [list [[$inst findITerm X] getNet] $inverted]
        }
        continue
      }
      if {$pin ne "A"} continue
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return {none {}}
}

# A spare flop lies on no chain. One counts as a spare only while it is named as one, every input but
# its clock is tied low and nothing reads its output, so a chained flop under a spare's name, or a
# spare that a fix has wired in, still counts among the scan flops.
proc unused_spare {inst} {
  if {![regexp {^spare_c\d+_flop_\d+$} [$inst getName]]} { return 0 }
  foreach pin {D SCD SCE RESET_B} {
    set source [data_source [[$inst findITerm $pin] getNet]]
    if {$source eq "NULL" || [[$source getMaster] getName] ne "sg13g2_tielo"} { return 0 }
  }
  set net [[$inst findITerm Q] getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}
}
if {$stage in {placed routed}} {
  set scan_flops 0
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[unused_spare $inst]} {
      incr spares
    } else {
      incr scan_flops
    }
  }
  set chained 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domains {}
    set length 0
    set end ""
    set last NULL
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      lassign [chain_step $net "scan_out\[$chain\]"] kind found
      if {$kind eq "end"} {
        set end $found
        break
      }
      set net NULL
      if {$kind eq "flop"} {
        dict set domains [clock_port [[$found findITerm CLK] getNet]] 1
        set net [[$found findITerm Q] getNet]
        set last $found
        incr length
      }
    }
    incr chained $length
    set wanted [expr {$chain == 0 ? "ring_clk" : "core_clk"}]
    verdict "chain $chain" [expr {$end ne "" && $length > 0}] "$length flops from scan_in\[$chain\] to [expr {$end ne "" ? $end : "nowhere"}]"
    verdict "chain $chain domain" [expr {[dict keys $domains] eq $wanted}] "clocked by [dict keys $domains], wanted $wanted"
    if {$last ne "NULL"} {
      set source [data_source [[$last findITerm D] getNet]]
      set first_stage 0
      if {$source ne "NULL" && [string match sg13g2_tie* [[$source getMaster] getName]]} { set first_stage 1 }
      if {$source ne "NULL" && [$source findITerm CLK] ne "NULL" && [string match sg13g2_sdf* [[$source getMaster] getName]]} {
        if {[clock_port [[$source findITerm CLK] getNet]] ne [clock_port [[$last findITerm CLK] getNet]]} { set first_stage 1 }
      }
      verdict "chain $chain end" [expr {!$first_stage}] "ends on [$last getName]"
    }
  }
  verdict "chain coverage" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains, $spares unused spare flops left out"
}

# Legal macros, every supply pin on its net, and a grid that holds together
set misplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![covers $die [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { lappend misplaced "[$inst getName] leaves the die" }
  if {[$box xMin] % 5 || [$box yMin] % 5} { lappend misplaced "[$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      lappend misplaced "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict "macro legality" [expr {![llength $misplaced]}] "[llength $misplaced] faults[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins joined" [expr {![llength $loose]}] "[llength $loose] open[expr {[llength $loose] ? ", such as [lindex $loose 0]" : ""}]"
set grid_options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  verdict "grid $net" [expr {![catch {check_power_grid -net $net {*}$grid_options} result]}] [expr {[string is integer $result] ? "connected" : $result}]
}
if {$stage in {placed routed}} {
  verdict "legal placement" [expr {![catch {check_placement} result]}] [expr {$result eq "" ? "no faults" : $result}]
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
