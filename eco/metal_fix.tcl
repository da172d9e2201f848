# Metal fix on spare cells

source [file join [file dirname [info script]] metal_fix_wires.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_corner_libraries $::env(KIT_DIR) $::env(FIX_SRAM_VIEWS)
read_db $::env(FIX_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Tap the delta logic's ports at the registers' pins. An input takes the net on the pin, and an
# output takes the pin itself.
set taps {}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set taps "dropped\[$bit\]" [list "u_config_regs.dropped\[$bit\]" Q]
  dict set taps "dropped_sum\[$bit\]" [list "u_config_regs.dropped\[$bit\]" D]
  dict set taps "dropped_next\[$bit\]" [list "u_config_regs.dropped\[$bit\]" D]
  dict set taps "address\[$bit\]" [list "u_config_regs.address\[$bit\]" Q]
}
foreach bit {0 1} {
  dict set taps "read_next\[$bit\]" [list "u_config_regs.read_data\[$bit\]" D]
  dict set taps "read_data_next\[$bit\]" [list "u_config_regs.read_data\[$bit\]" D]
}

# A tap of three words takes an input pin of the cell that drives the register's pin, so that the
# delta logic can change a path ahead of its last gate. The pin is chosen by slack: of the inputs
# that force the cell's output high when low, the one with the most setup slack at the slow corner.
# The repairs may have changed that cell, so no pin is named.
dict set taps "read_last_b\[1\]" [list "u_config_regs.read_data\[1\]" D slack]
dict set taps "read_last_b_next\[1\]" [list "u_config_regs.read_data\[1\]" D slack]

# Spare kinds a gate of the delta logic may take, each with the spare's pin for every pin of the
# gate and the inputs to tie high. Inputs left out stay tied low, so a NAND2 serves as an inverter
# with one input high, an AOI21 as a NAND2 with B1 low, and so on.
set forms {
  sg13g2_inv_2 {
    {sg13g2_inv_2 {A A Y Y} {}}
    {sg13g2_nor2_1 {A A Y Y} {}}
    {sg13g2_nand2_1 {A A Y Y} {B}}
    {sg13g2_a21oi_1 {A A1 Y Y} {A2}}
    {sg13g2_a22oi_1 {A A1 Y Y} {A2}}
    {sg13g2_xor2_1 {A A Y X} {B}}
  }
  sg13g2_nand2_1 {
    {sg13g2_nand2_1 {A A B B Y Y} {}}
    {sg13g2_a21oi_1 {A A1 B A2 Y Y} {}}
    {sg13g2_a22oi_1 {A A1 B A2 Y Y} {}}
  }
  sg13g2_nor2_1 {
    {sg13g2_nor2_1 {A A B B Y Y} {}}
    {sg13g2_a21oi_1 {A A1 B B1 Y Y} {A2}}
    {sg13g2_a22oi_1 {A A1 B B1 Y Y} {A2 B2}}
  }
  sg13g2_a21oi_1 {{sg13g2_a21oi_1 {A1 A1 A2 A2 B1 B1 Y Y} {}}}
  sg13g2_a21o_1 {{sg13g2_a21o_1 {A1 A1 A2 A2 B1 B1 X X} {}}}
  sg13g2_or2_1 {
    {sg13g2_a21o_1 {A A1 B B1 X X} {A2}}
    {sg13g2_mux2_1 {A A0 B S X X} {A1}}
    {sg13g2_mux2_1 {A S B A0 X X} {A1}}
  }
  sg13g2_and2_1 {
    {sg13g2_a21o_1 {A A1 B A2 X X} {}}
    {sg13g2_mux2_1 {A A1 B S X X} {}}
    {sg13g2_mux2_1 {A S B A1 X X} {}}
  }
  sg13g2_a22oi_1 {{sg13g2_a22oi_1 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}}
  sg13g2_mux2_1 {{sg13g2_mux2_1 {A0 A0 A1 A1 S S X X} {}}}
  sg13g2_xor2_1 {{sg13g2_xor2_1 {A A B B X X} {}}}
  sg13g2_buf_4 {{sg13g2_buf_4 {A A X X} {}}}
}

# A spare of another kind costs as much as this much more distance, in microns
set substitute_cost 15.0

# Read the delta logic's netlist
set text [read [open $::env(FIX_DELTA)]]
if {[regexp {\massign\M} $text]} {
  error "metal_fix.tcl: the delta netlist holds an assign statement, which this script does not map"
}
set ports {}
foreach {- direction range names} [regexp -all -inline {\m(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);} $text] {
  foreach name [split [string map {" " ""} $names] ,] {
    if {[regexp {\[(\d+):(\d+)\]} $range - high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } else {
      dict set ports $name $direction
    }
  }
}
set gates {}
foreach {- master name body} [regexp -all -inline {\m(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^\s)]+)\s*\)} $body] {
    dict set pins $pin $net
  }
  dict set gates $name [list $master $pins]
}
puts "metal_fix.tcl: delta logic of [dict size $gates] gates and [dict size $ports] port bits"

# Buffer every net of the delta logic that feeds more than two gates with a BUF4 spare. The
# spares' own NAND2 and AOI21 outputs are too weak for a net that spans several clusters.
set loads {}
dict for {gate entry} $gates {
  dict for {pin net} [lindex $entry 1] {
    if {$pin ni {Y X}} { dict lappend loads $net [list $gate $pin] }
  }
}
set buffered 0
dict for {net ends} $loads {
  if {[llength $ends] <= 2} continue
  set buffer "fanout_[string map {[ _ ] {}} $net]"
  set output "${net}_buffered"
  foreach end $ends {
    lassign $end gate pin
    lassign [dict get $gates $gate] master pins
    dict set pins $pin $output
    dict set gates $gate [list $master $pins]
  }
  dict set gates $buffer [list sg13g2_buf_4 [dict create A $net X $output]]
  incr buffered
}
puts "metal_fix.tcl: $buffered nets of more than two loads buffered"

# Find the registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$.*$} $name "" name
    dict set registers $name $inst
  }
}

# Centre of an instance, in microns
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [expr {double([[$inst getBlock] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Pin of a port's tap: the register's pin, or the named input of the cell that drives it
proc tap_iterm {port} {
  global taps registers block
  lassign [dict get $taps $port] register pin driver_pin
  if {![dict exists $registers $register]} {
    error "metal_fix.tcl: no register $register in [$block getName]"
  }
  set iterm [[dict get $registers $register] findITerm $pin]
  if {$driver_pin eq ""} {
    return $iterm
  }
  set net [$iterm getNet]
  set driver NULL
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
  }
  if {$driver eq "NULL"} {
    error "metal_fix.tcl: no cell drives $register/$pin"
  }
  return [slack_rich_input $driver]
}

# Inputs of a cell whose low value forces its output high, by its Liberty function, and of those the
# one with the most setup slack
proc slack_rich_input {cell} {
  ready_timing
  set master [$cell getMaster]
  set output ""
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL}} continue
    if {[$mterm getIoType] eq "OUTPUT"} { set output [$mterm getName] } elseif {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
  }
  set function [get_property [lindex [get_lib_pins */[$master getName]/$output] 0] function]
  set formula [string map {& " && " | " || " * " && " + " || " ! " !"} $function]
  foreach input $inputs { set formula [regsub -all "\\m${input}\\M" $formula "\$value($input)"] }
  set best ""
  set best_slack -1e9
  foreach input $inputs {
    set others [lsearch -all -inline -not -exact $inputs $input]
    set forced 1
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
      array unset value
      set value($input) 0
      set index 0
      foreach other $others { set value($other) [expr {($code >> $index) & 1}]; incr index }
      if {![expr $formula]} { set forced 0; break }
    }
    if {!$forced} continue
    set slack [get_property [get_pins "[string map {\\ {}} [$cell getName]]/$input"] slack_max]
    puts [format "metal_fix.tcl: %s/%s forces %s high when low, with %.3f ns of setup slack" [$cell getName] $input $output $slack]
    if {$slack > $best_slack} { set best $input; set best_slack $slack }
  }
  if {$best eq ""} {
    error "metal_fix.tcl: no input of [$cell getName] ([$master getName], $function) forces its output high"
  }
  return [$cell findITerm $best]
}
# Time the routed base as sign-off does, on the kit's extraction at the slow corner's scale, once
# and only when a choice needs it. The placement estimates read the configuration's paths 0.3 to
# 0.75 ns more optimistic than sign-off on release 1.4's base.
set timing_ready 0
source [file join [file dirname [info script]] .. flow signoff_parasitics.tcl]
proc ready_timing {} {
  global timing_ready
  if {$timing_ready} return
  read_sdc $::env(FIX_SDC)
  set_propagated_clock [all_clocks]
  read_signoff_parasitics $::env(FIX_EXTRACTION) $::env(KIT_DIR)/rcx_patterns.rules $::env(FIX_EXTRACTION_GAP) {slow 1.12} single
  set timing_ready 1
}

# Resolve every port to its pin, and the inputs to the nets they tap now
set anchors {}
set tapped {}
set driver_anchors {}
dict for {port direction} $ports {
  if {![dict exists $taps $port]} {
    error "metal_fix.tcl: the delta logic's port $port has no tap"
  }
  lassign [dict get $taps $port] register pin
  set iterm [tap_iterm $port]
  dict set anchors $port [centre [$iterm getInst]]
  if {$direction eq "input"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "metal_fix.tcl: $register/$pin has no net to tap"
    }
    dict set tapped $port $net
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { dict set driver_anchors $port [centre [$other getInst]] }
    }
  }
}

# Whether a net's wire reaches above Metal3
source [file join [file dirname [info script]] metal_fix_trim.tcl]
proc reaches_up {net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  foreach element [wire_elements $wire] {
    foreach box [element_boxes $element $tech $block] {
      if {[lsearch $::fix_layers [lindex $box 0]] < 0} {
        return 1
      }
    }
  }
  return 0
}

# Find the free spares: every input on a tie-low net and the output open. A cluster whose tie nets
# reach above Metal3 gives none, since freeing an input there would cut wire that must stay.
set clusters {}
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_c\d+)_tie_(low|high)$} $name - cluster level]} {
    dict set clusters $cluster $level $inst
  }
}
set barred {}
dict for {cluster ties} $clusters {
  foreach level {low high} {
    if {[dict exists $ties $level]} {
      set net [[dict get $ties $level] findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]]
      set net [$net getNet]
      if {$net ne "NULL" && [reaches_up $net]} {
        dict set barred $cluster 1
        puts "metal_fix.tcl: $cluster gives no spares, its tie-$level net reaches above Metal3"
      }
    }
  }
}
set unreachable {}
if {[info exists ::env(FIX_BARRED)] && [file exists $::env(FIX_BARRED)]} {
  foreach name [read [open $::env(FIX_BARRED)]] {
    dict set unreachable $name 1
  }
  puts "metal_fix.tcl: [dict size $unreachable] spares barred, whose pins an earlier routing could not reach"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unreachable $name]} continue
  if {![regexp {^(spare_c\d+)_([a-z0-9]+)_\d+$} $name - cluster kind] || $kind eq "flop" || [dict exists $barred $cluster]} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set open 0 }
    } else {
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
        }
      }
      if {$driver ne "sg13g2_tielo"} { set open 0 }
    }
  }
  if {$open} {
    dict set free $name [list [[$inst getMaster] getName] $cluster [centre $inst]]
  }
}
puts "metal_fix.tcl: [dict size $free] free spare gates in [dict size $clusters] clusters"
if {![dict size $free]} {
  error "metal_fix.tcl: no free spare gates in [$block getName]"
}

# Connections of the delta logic's nets: gate pins and ports
set net_pins {}
dict for {gate entry} $gates {
  lassign $entry master pins
  dict for {pin net} $pins {
    dict lappend net_pins $net [list $gate $pin]
  }
}

# Inputs that tap a register's output
set register_outputs {}
dict for {port direction} $ports {
  if {$direction eq "input" && [llength [dict get $taps $port]] == 2 && [lindex [dict get $taps $port] 1] eq "Q"} {
    dict set register_outputs $port 1
  }
}

# Spread the gates between their anchors. Each gate moves to the mean of the nets it joins, each
# net at the mean of its other ends, for a few rounds.
set position {}
set mean_x 0.0
set mean_y 0.0
dict for {port anchor} $anchors {
  set mean_x [expr {$mean_x + [lindex $anchor 0] / [dict size $anchors]}]
  set mean_y [expr {$mean_y + [lindex $anchor 1] / [dict size $anchors]}]
}
dict for {gate entry} $gates {
  dict set position $gate [list $mean_x $mean_y]
}
# The input port of a gate that is spliced into a net, between the net's driver and the pin that the
# net fed, or nothing
proc spliced_input {gate} {
  global gates ports taps
  set pins [lindex [dict get $gates $gate] 1]
  set output [expr {[dict exists $pins Y] ? [dict get $pins Y] : [dict get $pins X]}]
  if {![dict exists $ports $output] || [dict get $ports $output] ne "output"} {
    return ""
  }
  dict for {pin net} $pins {
    if {$pin ni {Y X} && [dict exists $ports $net] && [dict get $ports $net] eq "input" \
        && [dict get $taps $net] eq [dict get $taps $output]} {
      return $net
    }
  }
  return ""
}
proc pull {gate} {
  global gates net_pins position anchors register_outputs taps ports driver_anchors
  # A gate spliced into a net stands between the net's driver and the pin that the net fed, since that
  # net is late: the gate's side input is early and may take the long wire
  set input [spliced_input $gate]
  if {$input ne ""} {
    set pins [lindex [dict get $gates $gate] 1]
    set output [expr {[dict exists $pins Y] ? [dict get $pins Y] : [dict get $pins X]}]
    lassign [dict get $anchors $output] x1 y1
    lassign [dict get $driver_anchors $input] x2 y2
    return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  }

  # A gate that reads a register's output stands at that register, so that the output, which also
  # starts the base's own paths, gains as little wire as it can
  set at {}
  dict for {pin net} [lindex [dict get $gates $gate] 1] {
    if {$pin ni {Y X} && [dict exists $register_outputs $net]} { lappend at [dict get $anchors $net] }
  }
  if {[llength $at]} {
    set x 0.0
    set y 0.0
    foreach point $at {
      set x [expr {$x + [lindex $point 0] / [llength $at]}]
      set y [expr {$y + [lindex $point 1] / [llength $at]}]
    }
    return [list $x $y]
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {pin net} [lindex [dict get $gates $gate] 1] {
    set ends {}
    if {[dict exists $anchors $net]} {
      lappend ends [dict get $anchors $net]
    }
    foreach end [dict get $net_pins $net] {
      if {[lindex $end 0] ne $gate} { lappend ends [dict get $position [lindex $end 0]] }
    }
    foreach end $ends {
      set sum_x [expr {$sum_x + [lindex $end 0] / [llength $ends]}]
      set sum_y [expr {$sum_y + [lindex $end 1] / [llength $ends]}]
    }
    if {[llength $ends]} { incr count }
  }
  if {$count} {
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  dict get $position $gate
}
for {set round 0} {$round < 40} {incr round} {
  dict for {gate entry} $gates {
    dict set position $gate [pull $gate]
  }
}

# Fold an inverter into the NAND2 that it alone feeds, as one MUX2 with A0 tied high (a | !x). Only
# as many pairs fold as there are free MUX2 spares within 150 um of them, since each cluster has one.
dict set forms or_pair {{sg13g2_mux2_1 {A A1 S S X X} {A0}}}
set reserved {}
set folded 0
foreach gate [dict keys $gates] {
  if {![dict exists $gates $gate]} continue
  lassign [dict get $gates $gate] master pins
  if {$master ne "sg13g2_nand2_1"} continue
  foreach {pin other} {A B B A} {
    set inner [dict get $pins $pin]
    if {[dict exists $ports $inner] || [llength [dict get $net_pins $inner]] != 2} continue
    set inverter [lindex [lsearch -inline -index 1 [dict get $net_pins $inner] Y] 0]
    if {$inverter eq "" || [lindex [dict get $gates $inverter] 0] ne "sg13g2_inv_2"} continue
    lassign [dict get $position $gate] x y
    set mux {}
    dict for {spare entry} $free {
      lassign $entry kind cluster location
      if {$kind ne "sg13g2_mux2_1" || [dict exists $reserved $spare]} continue
      if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) <= 150.0} {
        set mux $spare
        break
      }
    }
    if {$mux eq ""} continue
    dict set reserved $mux 1
    set input [dict get [lindex [dict get $gates $inverter] 1] A]
    dict set gates $gate [list or_pair [dict create A $input S [dict get $pins $other] X [dict get $pins Y]]]
    dict unset gates $inverter
    incr folded
    break
  }
}
set net_pins {}
dict for {gate entry} $gates {
  dict for {pin net} [lindex $entry 1] {
    dict lappend net_pins $net [list $gate $pin]
  }
}
puts "metal_fix.tcl: $folded inverter and NAND2 pairs folded into MUX2 spares, [dict size $gates] gates to map"

# Take the nearest free spare of a form that the gate allows, then let each gate move to a nearer
# spare once its neighbours have theirs
proc best_spare {gate} {
  global gates forms free position substitute_cost
  lassign [dict get $position $gate] x y
  set master [lindex [dict get $gates $gate] 0]
  if {![dict exists $forms $master]} {
    error "metal_fix.tcl: the delta logic uses $master, which no spare kind serves"
  }
  set best {}
  set best_cost Inf
  foreach form [dict get $forms $master] {
    set penalty [expr {[lindex $form 0] eq $master ? 0.0 : $substitute_cost}]
    dict for {spare entry} $free {
      lassign $entry kind cluster location
      if {$kind ne [lindex $form 0]} continue
      set cost [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) + $penalty}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $spare $form]
      }
    }
  }
  if {![llength $best]} {
    error "metal_fix.tcl: no free spare left for $gate ($master)"
  }
  return $best
}

# Rank each gate by the slack that its path leaves for wire, least first. The read data's own gates
# sit behind paths with about 0.1 ns to spare and go first. The carry reaches the upper DROPPED bits
# last, so a bit ranks by its index. The wrap of bits 0 to 4 starts from the sum's bit 5 and passes
# two gates and a buffer, which leaves it about the wire of bit 8.5, and the read data's side input
# keeps about what bit 9 does. A gate that touches no such net, a fanout buffer for one, takes the
# rank of the gate it drives.
set rank {}
dict for {gate entry} $gates {
  set bit -1
  foreach net [dict values [lindex $entry 1]] {
    if {[regexp {^read_data_next\[\d+\]$} $net]} {
      set bit 17
    } elseif {[regexp {^read_last_b_next\[\d+\]$} $net]} {
      set bit [expr {max($bit, 9)}]
    } elseif {[regexp {^dropped_sum\[5\]$} $net] || [regexp {^dropped_next\[[0-4]\]$} $net]} {
      set bit [expr {max($bit, 8.5)}]
    } elseif {[regexp {^dropped_(sum|next)\[(\d+)\]$} $net - - index] && $index > $bit} {
      set bit $index
    }
  }
  dict set rank $gate $bit
}

# The shared term of the upper bits comes from the registers' outputs, and its gates go first, so that
# they share the clusters nearest the flops instead of chaining through far ones
set shared [lmap port [dict keys $ports] { if {[regexp {^dropped\[\d+\]$} $port]} { set port } else continue }]
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {gate entry} $gates {
    if {[dict get $rank $gate] >= 0} continue
    set pins [lindex $entry 1]
    set output [expr {[dict exists $pins Y] ? [dict get $pins Y] : [dict get $pins X]}]
    foreach {pin net} $pins {
      if {$pin ni {Y X} && $net in $shared} {
        dict set rank $gate 16
        lappend shared $output
        break
      }
    }
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {gate entry} $gates {
    if {[dict get $rank $gate] >= 0} continue
    set pins [lindex $entry 1]
    set output [expr {[dict exists $pins Y] ? [dict get $pins Y] : [dict get $pins X]}]
    foreach end [dict get $net_pins $output] {
      set other [lindex $end 0]
      if {$other ne $gate && [dict get $rank $other] > [dict get $rank $gate]} {
        dict set rank $gate [dict get $rank $other]
      }
    }
  }
}
set order [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap gate [dict keys $gates] { list $gate [dict get $rank $gate] }]]]
set order [lmap {gate value} $order { set gate }]

set spares $free
set choice {}

# Gates whose wires lie on late paths take their spares first: those spliced into a late net, and
# those that read a register's output that starts a late path, with less than 1.5 ns of setup slack
# at the slow corner. The tightest goes first and takes the free spare that leaves it the
# most slack; then any two of them swap spares where that raises the lesser slack of the two.
# A spliced gate adds about 0.33 ns, and each micron of wire beyond the net's own way about 2.2 ps:
# on release 1.4's first base the fix of ID lost 0.64 ns on read_data[0] with 136 um more wire, and
# 1.02 ns on read_data[1] with 256 um more. The late input takes a data pin of a MUX2, whose select
# is slower. A gate that reads a register's output adds its wire to that output, about 1.5 ps a
# micron: the decode of ID put 40 fF on address[12] and cost 0.26 ns of the 0.19 ns that its path to
# a counter's clock gate kept. The other gates follow the ranking below.
set timed_limit 1.5
set spliced_delay 0.33
set spliced_wire 0.0022
set reader_wire 0.0015
proc pin_slack {iterm} {
  ready_timing
  get_property [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] slack_max
}
set timed {}
foreach gate $order {
  lassign [dict get $gates $gate] master pins
  set input [spliced_input $gate]
  if {$input ne ""} {
    set output [expr {[dict exists $pins Y] ? [dict get $pins Y] : [dict get $pins X]}]
    set slack [pin_slack [tap_iterm $output]]
    set timed_slack($gate) $slack
    puts [format "metal_fix.tcl: %s is spliced into %s, %.3f ns of setup slack at its pin" $gate $input $slack]
  } else {
    set read {}
    dict for {pin net} $pins {
      if {$pin ni {Y X} && [dict exists $register_outputs $net]} {
        dict set read $net [pin_slack [tap_iterm $net]]
      }
    }
    if {![dict size $read]} continue
    set reads($gate) $read
    set slack [tcl::mathfunc::min {*}[dict values $read]]
    set timed_slack($gate) $slack
    puts [format "metal_fix.tcl: %s reads %s, %.3f ns of setup slack at the least of them" $gate [join [dict keys $read] {, }] $slack]
  }
  if {$slack < $timed_limit} {
    lappend timed [list $gate $slack]
  }
}
set timed [lmap entry [lsort -real -index 1 $timed] { lindex $entry 0 }]

# Slack that a timed gate would leave on a spare, the form that it would take there and the wire
proc timed_score {gate spare} {
  global gates forms spares anchors driver_anchors spliced_delay spliced_wire reader_wire reads
  lassign [dict get $gates $gate] master pins
  lassign [dict get $spares $spare] kind cluster location
  lassign $location x y
  set input [spliced_input $gate]
  set late_pin ""
  if {$input ne ""} {
    set late_pin [lindex [lmap {pin net} $pins { if {$net eq $input} { set pin } else continue }] 0]
  }
  set chosen ""
  foreach form [dict get $forms $master] {
    if {[lindex $form 0] ne $kind} continue
    if {$chosen eq "" || ($late_pin ne "" && [dict get [lindex $chosen 1] $late_pin] eq "S")} { set chosen $form }
  }
  if {$chosen eq ""} { return "" }
  if {$input ne ""} {
    set output [expr {[dict exists $pins Y] ? [dict get $pins Y] : [dict get $pins X]}]
    lassign [dict get $anchors $output] load_x load_y
    lassign [dict get $driver_anchors $input] driver_x driver_y
    set extra [expr {abs($x - $driver_x) + abs($y - $driver_y) + abs($x - $load_x) + abs($y - $load_y) \
      - abs($load_x - $driver_x) - abs($load_y - $driver_y)}]
    return [list [expr {$::timed_slack($gate) - $spliced_delay - $spliced_wire * $extra}] $chosen $extra]
  }
  set left Inf
  set extra 0.0
  dict for {net slack} $reads($gate) {
    lassign [dict get $anchors $net] register_x register_y
    set wire [expr {abs($x - $register_x) + abs($y - $register_y)}]
    set extra [expr {max($extra, $wire)}]
    set left [expr {min($left, $slack - $reader_wire * $wire)}]
  }
  list $left $chosen $extra
}
set timed_left {}
foreach gate $timed {
  set best ""
  dict for {spare entry} $free {
    set score [timed_score $gate $spare]
    if {$score eq ""} continue
    if {$best eq "" || [lindex $score 0] > [lindex $best 1]} { set best [list $spare {*}$score] }
  }
  if {$best eq ""} {
    error "metal_fix.tcl: no free spare for $gate"
  }
  lassign $best spare left form
  dict set choice $gate [list $spare $form]
  dict set timed_left $gate $left
  set free [dict remove $free $spare]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set swaps 0
  foreach one $timed {
    foreach two $timed {
      if {$one eq $two} continue
      set spare_one [lindex [dict get $choice $one] 0]
      set spare_two [lindex [dict get $choice $two] 0]
      set score_one [timed_score $one $spare_two]
      set score_two [timed_score $two $spare_one]
      if {$score_one eq "" || $score_two eq ""} continue
      set before [expr {min([dict get $timed_left $one], [dict get $timed_left $two])}]
      set after [expr {min([lindex $score_one 0], [lindex $score_two 0])}]
      if {$after > $before + 0.001} {
        dict set choice $one [list $spare_two [lindex $score_one 1]]
        dict set choice $two [list $spare_one [lindex $score_two 1]]
        dict set timed_left $one [lindex $score_one 0]
        dict set timed_left $two [lindex $score_two 0]
        incr swaps
      }
    }
  }
  if {!$swaps} break
}
foreach gate $timed {
  set spare [lindex [dict get $choice $gate] 0]
  dict set position $gate [lindex [dict get $spares $spare] 2]
  lassign [timed_score $gate $spare] left form extra
  puts [format "metal_fix.tcl: %s takes %s (%s) with %.0f um of wire on its late net, about %.3f ns of slack left" \
    $gate $spare [string map {" " ""} [lindex $form 1]] $extra $left]
}

foreach gate $order {
  if {[dict exists $choice $gate]} continue
  set best [best_spare $gate]
  dict set choice $gate $best
  dict set position $gate [lindex [dict get $spares [lindex $best 0]] 2]
  set free [dict remove $free [lindex $best 0]]
}
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach gate $order {
    if {$gate in $timed} continue
    set spare [lindex [dict get $choice $gate] 0]
    dict set free $spare [dict get $spares $spare]
    dict set position $gate [pull $gate]
    set best [best_spare $gate]
    if {[lindex $best 0] ne $spare} {
      incr moved
    }
    dict set choice $gate $best
    dict set position $gate [lindex [dict get $spares [lindex $best 0]] 2]
    set free [dict remove $free [lindex $best 0]]
  }
  if {!$moved} break
}

# Refuse a mapping that sends a gate far from the gates and registers it joins. The spares lie within
# about 150 um of every logic cell, so a longer way means the kinds near the fix ran out.
set limit $::env(FIX_MAX_DISTANCE)
set farthest 0.0
dict for {gate entry} $gates {
  lassign [pull $gate] x y
  lassign [lindex [dict get $spares [lindex [dict get $choice $gate] 0]] 2] spare_x spare_y
  set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_gate $gate
  }
}
puts "metal_fix.tcl: farthest spare [format %.1f $farthest] um from the mean of its gate's connections ($farthest_gate)"
if {$farthest > $limit} {
  error "metal_fix.tcl: FAIL, $farthest_gate lands [format %.1f $farthest] um from its connections, over the limit of $limit um"
}

# Note each pin that leaves a routed net, with its box, before the edits
set lost {}
proc leave {iterm} {
  global lost
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set box [$iterm getBBox]
  dict lappend lost [$net getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $net setDoNotTouch 0
  $iterm disconnect
}

# Nets of the delta logic: a tapped net for an input, a new net for an output or an inner net.
# The registers' output pins move last, after every input has taken its net.
set design_nets {}
set gaining {}

# Swap the ends where an output replaces the very net that an input taps and that net reaches
# above Metal3. The net keeps its register pin and its wire and takes the output, and its driver
# moves to the input's new net, because the wire left at a register's pin shorts the new route there.
set swapped {}
dict for {port direction} $ports {
  if {$direction ne "output"} continue
  set net [[tap_iterm $port] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || ![reaches_up $net]} continue
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  foreach {input other} [concat {*}[lmap {name value} $tapped { list $name $value }]] {
    if {$other ne $net || [llength $drivers] != 1} continue
    dict set swapped $port [list $input [lindex $drivers 0]]
    dict set design_nets $port $net
    set new [odb::dbNet_create $block "spare_fix_[string map {[ _ ] {} . _} $input]"]
    $new setSigType SIGNAL
    dict set design_nets $input $new
    puts "metal_fix.tcl: $port takes [$net getName] with its wire, and its driver moves to [$new getName]"
  }
}

dict for {net ends} $net_pins {
  if {[dict exists $design_nets $net]} continue
  if {[dict exists $tapped $net]} {
    dict set design_nets $net [dict get $tapped $net]
  } else {
    set name "spare_fix_[string map {[ _ ] {} . _} $net]"
    regsub {_+$} $name "" name
    set new [odb::dbNet_create $block $name]
    $new setSigType SIGNAL
    dict set design_nets $net $new
  }
}

# Wire each chosen spare in its gate's place
set used {}
set tie_high_nets {}
dict for {gate entry} $gates {
  lassign [dict get $choice $gate] spare form
  lassign $form kind pin_map highs
  set inst [$block findInst $spare]
  $inst setDoNotTouch 0
  set cluster [lindex [dict get $spares $spare] 1]
  dict for {pin net} [lindex $entry 1] {
    set iterm [$inst findITerm [dict get $pin_map $pin]]
    leave $iterm
    set target [dict get $design_nets $net]
    $iterm connect $target
    dict lappend gaining [$target getName] [list $spare [[$iterm getMTerm] getName]]
  }
  foreach pin $highs {
    set tie [dict get $clusters $cluster high]
    set high_net [[$tie findITerm L_HI] getNet]
    if {$high_net eq "NULL"} {
      set high_net [odb::dbNet_create $block ${cluster}_high]
      $high_net setSigType SIGNAL
      $tie setDoNotTouch 0
      [$tie findITerm L_HI] connect $high_net
      $tie setDoNotTouch 1
    }
    set iterm [$inst findITerm $pin]
    leave $iterm
    $high_net setDoNotTouch 0
    $iterm connect $high_net
    dict lappend gaining [$high_net getName] [list $spare $pin]
  }
  $inst setDoNotTouch 1
  dict lappend used $kind $spare
  puts "metal_fix.tcl: $gate ([lindex $entry 0]) on $spare ($kind) at [format {%.1f %.1f} {*}[lindex [dict get $spares $spare] 2]] um"
}
dict for {port direction} $ports {
  if {$direction ne "output"} continue
  if {[dict exists $swapped $port]} {
    lassign [dict get $swapped $port] input driver
    leave $driver
    $driver connect [dict get $design_nets $input]
    dict lappend gaining [[dict get $design_nets $input] getName] [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    continue
  }
  set iterm [tap_iterm $port]
  leave $iterm
  $iterm connect [dict get $design_nets $port]
  dict lappend gaining [[dict get $design_nets $port] getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Route every changed net anew where its wire lies on Metal1 to Metal3 alone. Where it reaches
# higher, cut each lost pin's branch and keep the rest, so that new pins join it on a branch of
# their own.
set rerouted {}
set branched {}
set taps_at {}
set upper_before {}
foreach name [lsort -unique [concat [dict keys $gaining] [dict keys $lost]]] {
  set net [$block findNet $name]
  dict set upper_before $name [upper_shapes $net]
  set wire [$net getWire]
  if {![reaches_up $net]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
    continue
  }
  if {[dict exists $lost $name]} {
    set ::trim_tap {}
    trim_net $net [dict get $lost $name]
    if {[llength $::trim_tap]} {
      dict set taps_at $name $::trim_tap
    }
  }
  if {[dict exists $gaining $name]} {
    dict set branched $name [dict get $gaining $name]
  }
}
puts "metal_fix.tcl: [llength $rerouted] nets to route anew on Metal1 to Metal3, [dict size $branched] nets above Metal3 that gain a branch"

# Write the edited design and the plan of the routing session
write_db $::env(FIX_OUTPUT)
write_def $::env(FIX_DEF)
set plan [open $::env(FIX_PLAN) w]
puts $plan [list set rerouted_nets $rerouted]
puts $plan [list set branched_nets $branched]
puts $plan [list set branch_taps $taps_at]
puts $plan [list set upper_before $upper_before]
close $plan

# Report the spares used and those left of each kind
set report [open $::env(FIX_SPARES) w]
puts $report "kind\tused\tleft\tspares used"
set left {}
dict for {spare entry} $free {
  dict incr left [lindex $entry 0]
}
foreach kind [lsort -unique [lmap {spare entry} $spares {lindex $entry 0}]] {
  set count [expr {[dict exists $used $kind] ? [llength [dict get $used $kind]] : 0}]
  set remain [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]
  set names [expr {$count ? [join [lsort [dict get $used $kind]] " "] : "-"}]
  puts $report "$kind\t$count\t$remain\t$names"
  puts "metal_fix.tcl: $kind used $count, $remain left"
}
close $report
