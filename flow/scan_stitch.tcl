# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8

# Port that clocks a net, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} { set source [[$driver getInst] findITerm A] }
    if {$source eq "NULL"} break
    set net [$source getNet]
  }
  return ""
}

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

# Buffer a test port beside its pin, which the flow's port buffering leaves out for tied and held ports.
# An input then feeds its readers through the buffer; an output is driven by it from the given net.
proc port_buffer {bterm {source NULL}} {
  set block [ord::get_db_block]
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${name}buffer"]
  set inner [odb::dbNet_create $block "${name}buffered"]
  set net [$bterm getNet]
  if {$source eq "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $inner }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $inner
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation \
    [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  return $inner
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

# Order each chain up its west half and back down its east half, so both ends lie near the south edge
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lsort -integer -index 0 [lindex $chains $chain]]
  set half [expr {[llength $members] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $members $half end]]]

  # Stitch from the buffered scan_in through each scan data pin
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set net [port_buffer $input]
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

  # Drive scan_out from the end of the chain in place of its tie-off
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  port_buffer $port $net
  sweep $tied
  puts "scan_stitch.tcl: chain $chain holds $length flops of [dict get $domain $last]"
}

# Buffer the scan controls as well
foreach name {scan_en scan_mode} {
  port_buffer [$block findBTerm $name]
}

# Join the new buffers to the supplies
global_connect
