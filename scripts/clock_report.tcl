# Clock insertion delay and skew

source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Print one line a clock
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[get_property $clock is_virtual]} continue
  if {![dict exists $arrivals $name]} {
    error "clock_report.tcl: $name reaches no register or macro clock pin in $label"
  }
  set sinks [lsort -real -index 0 [dict get $arrivals $name]]
  set times [lmap sink $sinks { lindex $sink 0 }]
  set macros [llength [lsearch -all -index 1 $sinks macro]]
  set registers [expr {[llength $sinks] - $macros}]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock_report.tcl: %s %s: %d registers and %d macros, insertion min %.3f mean %.3f max %.3f ns,\
    skew %.3f ns, earliest %s, latest %s" $label $name $registers $macros $low $mean $high [expr {$high - $low}] \
    [lindex $sinks 0 2] [lindex $sinks end 2]]
}

# Split each clock's sinks by the branch that feeds them: SRAM clock pins, registers behind a clock
# gate, and registers on the free tree, so that the skew can be traced to its source
proc branch_of {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return free }
    set master [[$driver getInst] getMaster]
    if {[string match *lgcp* [$master getName]]} { return [list gated [[$driver getInst] getName]] }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { return free }
    set net [$input getNet]
    incr seen
  }
  return free
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[get_property $clock is_virtual] || ![dict exists $arrivals $name]} continue
  set groups {}
  set gates {}
  foreach sink [dict get $arrivals $name] {
    lassign $sink time kind pin
    if {$kind eq "macro"} {
      set group "SRAM clock pins"
    } else {
      set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
      set branch [branch_of [$iterm getNet]]
      set group [expr {[lindex $branch 0] eq "gated" ? "registers behind clock gates" : "registers on the free tree"}]
      if {[lindex $branch 0] eq "gated"} { dict lappend gates [lindex $branch 1] $time }
    }
    dict lappend groups $group $time
  }
  dict for {group times} $groups {
    set times [lsort -real $times]
    puts [format "clock_report.tcl: %s %s, %s: %d sinks, insertion min %.3f mean %.3f max %.3f ns" $label $name $group \
      [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
  }

  # Compare the gated branches with each other and within themselves
  if {[dict size $gates]} {
    set means {}
    set widest {0 {}}
    dict for {gate times} $gates {
      set times [lsort -real $times]
      lappend means [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $gate]
      set spread [expr {[lindex $times end] - [lindex $times 0]}]
      if {$spread > [lindex $widest 0]} { set widest [list $spread $gate] }
    }
    set means [lsort -real -index 0 $means]
    puts [format "clock_report.tcl: %s %s, %d clock gates: branch means from %.3f (%s) to %.3f ns (%s), widest spread within one branch %.3f ns (%s)" \
      $label $name [dict size $gates] [lindex $means 0 0] [lindex $means 0 1] [lindex $means end 0] [lindex $means end 1] \
      [lindex $widest 0] [lindex $widest 1]]
  }
}
