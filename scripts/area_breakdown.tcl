#!/usr/bin/env tclsh
# Area breakdown of a layout by cell class, region and repair step

# Read the cell lists of the stages, the first being the floorplan after scan replacement
proc read_cells {path} {
  set channel [open $path]
  gets $channel
  set cells {}
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name master area x y drives
    dict set cells $name [list $master $area $x $y $drives]
  }
  close $channel
  return $cells
}
if {[llength $argv] < 2} {
  puts stderr "usage: area_breakdown.tcl STAGE=CELLS.tsv ..."
  exit 2
}
set stages {}
foreach argument $argv {
  lassign [split $argument =] stage path
  if {![file readable $path]} {
    puts stderr "area_breakdown.tcl: no cell list $path"
    exit 1
  }
  lappend stages $stage
  dict set lists $stage [read_cells $path]
}
set first [lindex $stages 0]
set last [lindex $stages end]

# Classify a cell by its master and the net that it drives
proc cell_class {name master drives} {
  switch -glob -- $master {
    RM_* { return macro }
    sg13g2_fill_* - sg13g2_decap_* { return fill }
    sg13g2_tiehi* { return tie_high }
    sg13g2_tielo* { return tie_low }
    sg13g2_antennanp { return antenna }
    *lgcp* { return clock_gate }
    sg13g2_dlygate* { return delay }
    sg13g2_sdf* { return scan_flop }
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    set kind [expr {[string match sg13g2_buf_* $master] ? "buffer" : "inverter"}]
    if {$drives eq "clock"} { return clock_$kind }
    if {[string match hold* $name]} { return hold_$kind }
    return data_$kind
  }
  if {[regexp {^sg13g2_(dfrbp|dllrq|dlhq|dfrbpq|sdfbbp)} $master]} { return flop }
  return logic
}

# Name the floorplan's regions by location
proc region {x y} {
  if {$x >= 1699.0} { return "east column" }
  if {$y >= 1362.4} { return "north band" }
  if {$y < 63.0} { return "south band" }
  if {$y < 453.6} { return "capture rows and channel" }
  if {$x >= 321.6 && $x <= 1367.0 && $y >= 632.0 && $y <= 1184.0} { return "recurrence fence" }
  return "central channel"
}
proc value_of {table key} {
  if {[dict exists $table $key]} { return [dict get $table $key] }
  return 0.0
}
proc drive {master} {
  if {[regexp {_(\d+)$} $master -> strength]} { return $strength }
  return 0
}

# Standard-cell area at each stage, fill and macros left out
puts "Standard-cell area by stage (um2, cells)"
foreach stage $stages {
  set area 0.0
  set count 0
  dict for {name cell} [dict get $lists $stage] {
    lassign $cell master size x y drives
    if {[cell_class $name $master $drives] in {macro fill}} continue
    set area [expr {$area + $size}]
    incr count
  }
  puts [format "  %-22s %10.0f %7d" $stage $area $count]
}

# Cells of the last stage by class, and the buffers and inverters by drive strength
set reference [dict get $lists $first]
set final [dict get $lists $last]
set by_class {}
set by_drive {}
set by_region {}
set by_origin {}
set resized {}
dict for {name cell} $final {
  lassign $cell master size x y drives
  set class [cell_class $name $master $drives]
  if {$class in {macro fill}} continue
  dict incr by_class "$class count"
  dict set by_class "$class area" [expr {[value_of $by_class "$class area"] + $size}]
  if {[string match *_buffer $class] || [string match *_inverter $class]} {
    set key "$class [drive $master]"
    dict incr by_drive "$key count"
    dict set by_drive "$key area" [expr {[value_of $by_drive "$key area"] + $size}]
  }
  set place [region $x $y]
  dict set by_region "$place $class" [expr {[value_of $by_region "$place $class"] + $size}]
  dict set by_region "$place total" [expr {[value_of $by_region "$place total"] + $size}]

  # Find the stage that added the cell, or the change of size since the floorplan
  set origin $first
  foreach stage $stages {
    if {[dict exists [dict get $lists $stage] $name]} { set origin $stage; break }
  }
  dict incr by_origin "$origin $class count"
  dict set by_origin "$origin $class area" [expr {[value_of $by_origin "$origin $class area"] + $size}]
  if {$origin eq $first} {
    set old [lindex [dict get $reference $name] 0]
    set old_size [lindex [dict get $reference $name] 1]
    if {$old ne $master} {
      set way [expr {[drive $master] > [drive $old] ? "up" : ([drive $master] < [drive $old] ? "down" : "other")}]
      dict incr resized "$class $way count"
      dict set resized "$class $way area" [expr {[value_of $resized "$class $way area"] + $size - $old_size}]
    }
  }
}

puts "\nCells of $last by class (count, um2)"
foreach key [lsort [dict keys $by_class "* count"]] {
  set class [lindex $key 0]
  puts [format "  %-18s %7d %10.0f" $class [dict get $by_class $key] [dict get $by_class "$class area"]]
}

puts "\nBuffers and inverters of $last by drive strength (count, um2)"
foreach key [lsort -dictionary [dict keys $by_drive "* count"]] {
  lassign $key class strength
  puts [format "  %-18s %3s %7d %10.0f" $class $strength [dict get $by_drive $key] [dict get $by_drive "$class $strength area"]]
}

puts "\nCells of $last by the stage that added them (count, um2)"
foreach stage $stages {
  foreach key [lsort [dict keys $by_origin "$stage * count"]] {
    set class [lindex $key 1]
    puts [format "  %-22s %-18s %7d %10.0f" $stage $class [dict get $by_origin $key] [dict get $by_origin "$stage $class area"]]
  }
}

puts "\nCells of $first resized by $last (count, change of um2)"
foreach key [lsort [dict keys $resized "* count"]] {
  lassign $key class way
  puts [format "  %-18s %-6s %7d %+10.0f" $class $way [dict get $resized $key] [dict get $resized "$class $way area"]]
}

puts "\nArea of $last by region (um2): total, data buffers and inverters, hold cells, clock tree, ties, logic and flops"
foreach key [lsort [dict keys $by_region "* total"]] {
  set place [lrange $key 0 end-1]
  set sum {}
  foreach group {{data_buffer data_inverter} {hold_buffer hold_inverter delay} {clock_buffer clock_inverter clock_gate} {tie_high tie_low} {logic flop scan_flop}} {
    set area 0.0
    foreach class $group { set area [expr {$area + [value_of $by_region "$place $class"]}] }
    lappend sum [format %9.0f $area]
  }
  puts [format "  %-26s %9.0f %s" $place [dict get $by_region $key] [join $sum " "]]
}
