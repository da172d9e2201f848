# Scan chains of a netlist

# Netlist to read, and the file of chain lengths to write for the testbench
lassign $argv netlist lengths_file
set chain_count 8
set chain_clock [list ring_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk]
set output_pins {Q Q_N X Y GCLK L_HI L_LO}
file delete -force $lengths_file

# Read the netlist
set start [clock milliseconds]
set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text

# Record ports, cells, drivers and readers
array set port_direction {}
array set cell {}
array set driver {}
array set readers {}
array set alias {}
set flops {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb name]} {
    if {$msb eq ""} {
      set port_direction($name) $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        set port_direction($name\[$bit\]) $direction
      }
    }
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    lappend alias($right) $left
    set driver($left) [list "" $right]
    continue
  }
  if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} continue
  if {$master in {module wire}} continue
  set name [string trimleft $name "\\"]
  set cell($name) $master
  if {[string match sg13g2_sdf* $master]} { lappend flops $name }
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    set net [string trimleft [string trim $net] "\\"]
    if {$net eq "" || [string match "\{*" $net]} continue
    set pins($name,$pin) $net
    if {$pin in $output_pins} {
      set driver($net) [list $name $pin]
    } else {
      lappend readers($net) $name $pin
    }
  }
}
puts "scan chains: read [array size cell] cells and [llength $flops] scan flops in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Follow a net forward through buffers, inverters and the scan_mode gates to scan data pins and output ports
proc scan_sinks {net} {
  global readers alias cell pins port_direction
  array set other_input {A B B A}
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[info exists port_direction($net)] && $port_direction($net) eq "output"} {
      lappend found [list port $net $inverted]
    }
    if {[info exists alias($net)]} {
      foreach other $alias($net) { lappend queue $other $inverted }
    }
    if {![info exists readers($net)]} continue
    foreach {inst pin} $readers($net) {
      set master $cell($inst)
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue $pins($inst,X) $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue $pins($inst,Y) [expr {!$inverted}]
      } elseif {[string match sg13g2_and2_* $master] && [info exists other_input($pin)]} {
        # Pass an AND gate only where its other input is scan_mode itself, as before each scan output
        set other $pins($inst,$other_input($pin))
        if {[source_port $other] eq [list scan_mode 0]} {
          lappend queue $pins($inst,X) $inverted
        }
      }
    }
  }
  return $found
}

# Follow a net back through buffers, inverters and clock gates to an input port
proc source_port {net} {
  global driver cell pins port_direction
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists port_direction($net)] && $port_direction($net) eq "input"} {
      return [list $net $inverted]
    }
    if {![info exists driver($net)]} break
    lassign $driver($net) inst pin
    if {$inst eq ""} {
      set net $pin
      continue
    }
    set master $cell($inst)
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net $pins($inst,A)
    } elseif {[string match sg13g2_inv_* $master]} {
      set net $pins($inst,A)
      set inverted [expr {!$inverted}]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net $pins($inst,CLK)
    } else {
      return [list "$master $inst" $inverted]
    }
  }
  return [list "" $inverted]
}

# Walk every chain
set problems {}
set lengths {}
array set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set clock [lindex $chain_clock $chain]
  while {1} {
    set flop_sinks {}
    set scan_ports {}
    foreach sink [scan_sinks $net] {
      lassign $sink kind name inverted
      if {$kind eq "flop"} {
        lappend flop_sinks $name $inverted
      } elseif {[string match scan_out* $name]} {
        lappend scan_ports $name $inverted
      }
    }
    set where [expr {$length ? "after flop $length ($last)" : "at its input"}]
    if {[llength $flop_sinks] == 2 && [llength $scan_ports] == 0} {
      lassign $flop_sinks inst inverted
      if {[info exists on_chain($inst)]} {
        lappend problems "chain $chain: $inst is reached again $where, first on chain $on_chain($inst)"
        break
      }
      if {$inverted} { lappend problems "chain $chain: an odd number of inverters $where" }
      set on_chain($inst) $chain
      lassign [source_port $pins($inst,CLK)] source
      if {$source ne $clock} { lappend problems "chain $chain: $inst is clocked from '$source', not $clock" }
      lassign [source_port $pins($inst,SCE)] source inverted
      if {$source ne "scan_en" || $inverted} { lappend problems "chain $chain: the scan enable of $inst comes from '$source'" }
      incr length
      set last $inst
      set net $pins($inst,Q)
    } elseif {[llength $flop_sinks] == 0 && [llength $scan_ports] == 2} {
      lassign $scan_ports port inverted
      if {$port ne "scan_out\[$chain\]"} { lappend problems "chain $chain: ends on $port" }
      if {$inverted} { lappend problems "chain $chain: an odd number of inverters before $port" }
      break
    } elseif {[llength $flop_sinks] == 0 && [llength $scan_ports] == 0} {
      lappend problems "chain $chain: broken $where, net $net reaches no scan data pin and no scan output"
      break
    } else {
      lappend problems "chain $chain: forks $where, net $net reaches [expr {[llength $flop_sinks] / 2}] scan data pins and [expr {[llength $scan_ports] / 2}] scan outputs"
      break
    }
  }
  lappend lengths $length
  puts "scan chains: chain $chain holds $length flops of $clock, last [expr {$length ? $last : {none}}]"
}

# A spare flop lies on no chain. One counts as a spare only while it is named as one, every input but
# its clock is tied low and nothing reads its output, so a chained flop under a spare's name, or a
# spare that a fix has wired in, is still a scan flop that the chains must hold.
proc tied_low {net} {
  global driver cell
  if {$net eq "1'b0"} { return 1 }
  if {![info exists driver($net)]} { return 0 }
  lassign $driver($net) inst pin
  expr {$inst ne "" && $cell($inst) eq "sg13g2_tielo"}
}
proc unused_spare {inst} {
  global pins readers alias port_direction
  if {![regexp {^spare_c\d+_flop_\d+$} $inst]} { return 0 }
  foreach pin {D SCD SCE RESET_B} {
    if {![info exists pins($inst,$pin)] || ![tied_low $pins($inst,$pin)]} { return 0 }
  }
  if {![info exists pins($inst,Q)]} { return 1 }
  set net $pins($inst,Q)
  expr {![info exists readers($net)] && ![info exists alias($net)] && ![info exists port_direction($net)]}
}

# Check that every scan flop but the unused spares lies on a chain
set missing {}
set spares 0
foreach inst $flops {
  if {[info exists on_chain($inst)]} continue
  if {[unused_spare $inst]} {
    incr spares
  } else {
    lappend missing $inst
  }
}
puts "scan chains: $spares unused spare flops left out of the chains"
if {[llength $missing]} {
  lappend problems "[llength $missing] scan flops lie on no chain, first [lindex $missing 0]"
}

# Report, and hand the lengths to the testbench
foreach problem $problems { puts "scan chains: $problem" }
if {[llength $problems]} {
  puts "scan chains: FAIL, [llength $problems] problems"
  exit 1
}
set channel [open $lengths_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $channel "+chain_length_$chain=[lindex $lengths $chain]"
}
close $channel
puts "scan chains: PASS, [expr {[llength $flops] - $spares}] flops on $chain_count chains"
