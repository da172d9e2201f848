# Floorplan of the pattern search engine

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo 20.0

# Sum cell and macro area as the floorplan database will hold it. Each flop counts at the area of the scan
# flop that replaces it, and each tied pin counts a tie cell, since the floorplan step gives it its own.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  set area [expr {[$twin getWidth] * [$twin getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_tie* [$master getName]]} {
    set tied 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach reader [[$iterm getNet] getITerms] {
          if {[$reader isInputSignal]} { incr tied }
        }
      }
    }
    set area [expr {$area * max(1, $tied)}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 901 "floorplan.tcl: expected 8 SRAM macros, found [llength $macros]"
}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / $dbu}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / $dbu}]
puts "floorplan.tcl: cells after scan replacement [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# Take the outline frozen at RTL freeze: a 3:2 die of 377 rows, which gave the starting utilization
# of 46% then. The core keeps two rows and twenty sites of margin. Utilization is only reported here,
# and the floorplan check holds it to its target.
set row 3.78
set site 0.48
set margin_x [expr {20 * $site}]
set margin_y [expr {2 * $row}]
set rows 377
set height [expr {$rows * $row}]
set width [expr {1.5 * $height}]
set core_width [expr {floor(($width - 2 * $margin_x) / $site) * $site}]
set core_height [expr {$height - 2 * $margin_y}]
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# The east macro column and its halo must clear the keep-out
set west_x 10.0
set spine 100.0
set east_x [expr {$west_x + $macro_width + $spine}]
if {$east_x + $macro_width + $halo > 0.8 * $width} {
  utl::error FLW 902 "floorplan.tcl: the east macro column reaches the keep-out"
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan.tcl: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" $width $height $core_width $core_height [expr {100 * $used}]]

# Bands from the south, each macro row on a row boundary
proc on_row {y direction} {
  upvar row row margin_y margin_y
  set rows [expr {($y - $margin_y) / $row}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  expr {$margin_y + $rows * $row}
}
# The north band holds no cells, only the report route of the later pin revision and the halo of the
# tables. The south band and the capture channel hold few cells, and logic that spills into them from
# the central channel crosses the macro rows. Their height goes to the central channel instead.
set south_band 80.0
set capture_channel 110.0
set back_to_back 20.0
set north_band 60.0
set capture_a [on_row $south_band up]
set capture_b [on_row [expr {$capture_a + $macro_height + $capture_channel}] up]
set table_a [on_row [expr {$capture_b + $macro_height + $back_to_back}] up]
set table_b [on_row [expr {$height - $north_band - $macro_height}] down]
puts "floorplan.tcl: central channel [format %.1f [expr {$table_b - $table_a - $macro_height}]] um high"

# Place the macros by name, capture rows with pins facing the capture channel and table rows facing the central channel
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_capture_bank(\d)} $name -> index]} {
    set y [expr {$index < 2 ? $capture_a : $capture_b}]
    set orient [expr {$index < 2 ? "MX" : "R0"}]
  } elseif {[regexp {u_class_table(\d)} $name -> index]} {
    set y [expr {$index >= 2 ? $table_a : $table_b}]
    set orient [expr {$index >= 2 ? "MX" : "R0"}]
  } else {
    utl::error FLW 903 "floorplan.tcl: no band for macro $name"
  }
  set x [expr {$index % 2 ? $east_x : $west_x}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "floorplan.tcl: $name at ([format %.2f $x], [format %.2f $y]) $orient"

  # Block a halo around the macro for its power connection and pin access
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - round($halo * $dbu), round($margin_x * $dbu))}] \
    [expr {max([$box yMin] - round($halo * $dbu), round($margin_y * $dbu))}] \
    [expr {min([$box xMax] + round($halo * $dbu), round(($margin_x + $core_width) * $dbu))}] \
    [expr {min([$box yMax] + round($halo * $dbu), round(($margin_y + $core_height) * $dbu))}]
}

# Keep cells out of the north band above the macro columns. Cells there would reach the central
# channel only over the tables, which block every vertical layer. The blockage is soft, so that buffers
# can still be put there later.
set north_blockage [odb::dbBlockage_create $block \
  [expr {round($margin_x * $dbu)}] [expr {round(($table_b + $macro_height) * $dbu)}] \
  [expr {round(($east_x + $macro_width + $halo) * $dbu)}] [expr {round(($margin_y + $core_height) * $dbu)}]]
$north_blockage setSoft

# Keep the spine free of cells where it passes the macro rows, for the wires between the channels.
# The blockages are soft, so repeaters and clock buffers can still be legalized there.
set spine_x1 [expr {round(($west_x + $macro_width + $halo) * $dbu)}]
set spine_x2 [expr {round(($east_x - $halo) * $dbu)}]
foreach {low high} [list $capture_a [expr {$capture_a + $macro_height}] \
    $capture_b [expr {$table_a + $macro_height}] $table_b [expr {$table_b + $macro_height}]] {
  set spine_blockage [odb::dbBlockage_create $block $spine_x1 [expr {round(($low - $halo) * $dbu)}] \
    $spine_x2 [expr {round(($high + $halo) * $dbu)}]]
  $spine_blockage setSoft
}

# Keep the southeast corner free of cells and of Metal1 to Metal3 for the process monitor and its probe route
# Its inner edges go outward to the manufacturing grid, since the rails that pdngen trims short of
# them would otherwise end off the grid.
set grid [[$db getTech] getManufacturingGrid]
set keepout [list [expr {int(floor(0.8 * $width * $dbu / $grid)) * $grid}] 0 [expr {round($width * $dbu)}] \
  [expr {int(ceil(0.25 * $height * $dbu / $grid)) * $grid}]]
lassign $keepout x1 y1 x2 y2

# Rows left between the east column's halo and the keep-out would be too short to meet a supply strap,
# so the placement blockage starts at the halo where the gap is narrow.
set blocked_x [expr {round(($east_x + $macro_width + $halo) * $dbu)}]
if {$x1 - $blocked_x > round(40.0 * $dbu)} {
  set blocked_x $x1
}

# The row that starts on the keep-out's top edge loses its lower rail to the Metal1 obstruction,
# so the placement blockage takes that row too.
set blocked_top [expr {round(([on_row [expr {$y2 / $dbu}] up] + $row) * $dbu)}]
odb::dbBlockage_create $block $blocked_x [expr {round($margin_y * $dbu)}] [expr {round(($margin_x + $core_width) * $dbu)}] $blocked_top
foreach layer {Metal1 Metal2 Metal3} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
}
puts "floorplan.tcl: keep-out [format "%.2f %.2f %.2f %.2f" [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]"
