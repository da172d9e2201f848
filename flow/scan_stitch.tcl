# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8

source [file join [file dirname [info script]] clock_port.tcl]

# Scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk ring_clk}} {
    utl::error FLW 931 "scan_stitch.tcl: [$inst getName] is clocked from '$port'"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# Keep a flop next to the only flop that reads it, so a synchronizer stage keeps a single reader
# and no chain ends on a stage that feeds the next one.
set next {}
set taken {}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend readers $iterm }
  }
  if {[llength $readers] != 1} continue
  set reader [lindex $readers 0]
  set other [$reader getInst]
  if {[[$reader getMTerm] getName] ne "D" || ![dict exists $domain $other]} continue
  if {[dict get $domain $other] ne [dict get $domain $inst] || [dict exists $taken $other]} continue
  dict set next $inst $other
  dict set taken $other 1
}

# Groups of flops that stay together, placed at their first flop
set groups {ring_clk {} core_clk {}}
set grouped {}
foreach inst $flops {
  if {[dict exists $taken $inst]} continue
  set members [list $inst]
  while {[dict exists $next [lindex $members end]]} {
    lappend members [dict get $next [lindex $members end]]
  }
  set box [$inst getBBox]
  dict lappend groups [dict get $domain $inst] [list [$box xMin] [$box yMin] $members]
  foreach member $members { dict set grouped $member 1 }
}

# Flops on a loop of single readers have no first flop: start each loop anywhere
foreach inst $flops {
  if {[dict exists $grouped $inst]} continue
  set members [list $inst]
  dict set grouped $inst 1
  while {[dict exists $next [lindex $members end]] && ![dict exists $grouped [dict get $next [lindex $members end]]]} {
    lappend members [dict get $next [lindex $members end]]
    dict set grouped [lindex $members end] 1
  }
  set box [$inst getBBox]
  dict lappend groups [dict get $domain $inst] [list [$box xMin] [$box yMin] $members]
}

# Chain 0 takes the ring domain; chains 1 to 7 share the core domain by count, in strips from west to east
set chains [list [dict get $groups ring_clk]]
set core [lsort -integer -index 0 [dict get $groups core_clk]]
set total 0
foreach group $core { incr total [llength [lindex $group 2]] }
set strips [expr {$chain_count - 1}]
set strip {}
set filled 0
set index 1
foreach group $core {
  lappend strip $group
  incr filled [llength [lindex $group 2]]
  if {$index < $strips && $filled >= $index * $total / double($strips)} {
    lappend chains $strip
    set strip {}
    incr index
  }
}
lappend chains $strip

# Buffer a test port beside its pin, which the flow's port buffering leaves out for ports under case
# analysis. The buffer drives every reader of the port's net, or the port itself for an output.
# Repairs remove or resize buffers put in by hand, so each one is kept by dont_touch.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set name [regsub {\[(\d+)\]$} [$bterm getName] {_\1}]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - round(5 * $dbu)) / $dbu}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - round(5 * $dbu)) / $dbu}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name "${name}_buffer" -net_name "${name}_buffered"]
  set_dont_touch $buffer
}

# Place a new cell beside a port's pin, inside the core
proc place_near {inst bterm} {
  set block [ord::get_db_block]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  $inst setLocation \
    [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
}

# Remove a tie-off and the buffers behind it once nothing reads them
proc sweep {net} {
  set loose [list $net]
  while {[llength $loose]} {
    set loose [lassign $loose net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set readers 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr readers }
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$readers} continue
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      if {![regexp {^sg13g2_(buf_|tielo|tiehi)} [[$cell getMaster] getName]]} continue
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { lappend loose [$iterm getNet] }
      }
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
  }
}

# Scan mode net, which gates the scan outputs
set mode [[$block findBTerm scan_mode] getNet]
set buffered {}
set gates {}

# A flop that takes its data from a tie or from a flop of the other clock is the first stage of a
# crossing, and no chain may end on it: the scan output would then start a path across the clocks.
proc crossing_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  set source NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
  }
  if {$source eq "NULL"} { return 0 }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} { return 1 }
  expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}
}

# Order each chain up its west half and back down its east half, so both ends lie near the south edge.
# Where the last group would end the chain on a crossing stage, the nearest group that doesn't goes last.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lsort -integer -index 0 [lindex $chains $chain]]
  set half [expr {[llength $members] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![crossing_stage [lindex [lindex $order $index 2] end] $domain]} break
  }
  if {$index < 0} {
    utl::error FLW 932 "scan_stitch.tcl: every group of chain $chain ends on a crossing stage"
  }
  if {$index < [llength $order] - 1} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  # Stitch from scan_in through each scan data pin
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set net [$input getNet]
  set length 0
  foreach group $order {
    foreach inst [lindex $group 2] {
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[regsub -all {[][]} [$inst getName] _]_scan"]
        $output connect $net
      }
      set last $inst
      incr length
    }
  }

  # Drive scan_out from the end of the chain through an AND gate with scan_mode, in place of its tie-off.
  # The chains end on registers without reset, and the port must read 0 outside test as the RTL's does.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  set name [regsub {\[(\d+)\]$} [$port getName] {_\1}]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "${name}_gate"]
  set gated [odb::dbNet_create $block "${name}_gated"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $mode
  [$gate findITerm X] connect $gated
  $port connect $gated
  place_near $gate $port
  lappend gates [$gate getName]
  sweep $tied
  lappend buffered $port
  puts "scan_stitch.tcl: chain $chain holds $length flops of [dict get $domain $last]"
}

# Buffer the test ports, the scan inputs ahead of their first flop and the gated scan outputs.
# The scan controls come last, so that their buffers also drive the new gates.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend buffered [$block findBTerm "scan_in\[$chain\]"]
}
foreach name {scan_en scan_mode} {
  lappend buffered [$block findBTerm $name]
}
foreach bterm $buffered {
  port_buffer $bterm
}
foreach gate $gates {
  set_dont_touch $gate
}
puts "scan_stitch.tcl: [llength $buffered] test ports buffered, $chain_count scan outputs gated by scan_mode"

# Add the spare cells among the placed logic
source [file join [file dirname [info script]] spares.tcl]

# Rebuild the reset distribution as balanced trees
source [file join [file dirname [info script]] reset_tree.tcl]

# Join the new cells to the supplies
global_connect
