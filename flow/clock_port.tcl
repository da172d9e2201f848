# Clock port of a net

# Follow the net back through buffers, inverters and clock gates to the port that drives it
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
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
