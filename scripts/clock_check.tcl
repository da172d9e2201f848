# Clock tree bounds

source [file join [file dirname [info script]] timing_session.tcl]

# Apply a test case's damage to the loaded design
if {[info exists ::env(CLOCK_DAMAGE)]} {
  source $::env(CLOCK_DAMAGE)
}

set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limits $::env(CLOCK_INSERTION_LIMITS)
set bound_corner $::env(CLOCK_BOUND_CORNER)
set misses {}

# Compare at the picosecond to which the bounds are given and the figures printed
proc over {value limit} {
  expr {round($value * 1000) > round($limit * 1000)}
}

proc miss {text} {
  lappend ::misses $text
  puts "clock_check.tcl: FAIL $::label $text"
}

# Read the listed offsets
set offsets_file $::env(CLOCK_OFFSETS)
if {![file isfile $offsets_file]} {
  error "clock_check.tcl: no list of clock offsets at $offsets_file"
}
set offsets {}
set number 0
set handle [open $offsets_file]
foreach line [split [read $handle] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    close $handle
    error "clock_check.tcl: cannot read line $number of $offsets_file: $line"
  }
  dict set offsets [lindex $line 0] [lindex $line 1]
}
close $handle
puts "clock_check.tcl: $label, [dict size $offsets] listed clock pins in $offsets_file"

source [file join [file dirname [info script]] clock_arrivals.tcl]

# Every listed pin must be a clock pin of the layout
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
dict for {pin offset} $offsets {
  if {![dict exists $clock_pins $pin]} {
    miss "listed pin $pin is not a register or macro clock pin of the layout"
  }
}

# Split one command of the constraints into its words, keeping bracketed and braced groups whole
proc command_words {text} {
  set words {}
  set word ""
  set depth 0
  foreach char [split $text ""] {
    if {$char in {[ \{}} { incr depth }
    if {$char in {] \}}} { incr depth -1 }
    if {$depth == 0 && [string is space $char]} {
      if {$word ne ""} { lappend words $word }
      set word ""
    } else {
      append word $char
    }
  }
  if {$word ne ""} { lappend words $word }
  return $words
}

# Find the clock-path slew limit in the constraints that the session read and the files that they
# source. A later line overrides an earlier one, as in the timer.
proc read_slew_limits {file limits} {
  if {![file isfile $file]} {
    error "clock_check.tcl: cannot open $file to read its clock slew limit"
  }
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text \n] {
    set words [command_words [string trim $line]]
    if {[lindex $words 0] eq "source"} {
      set limits [read_slew_limits [lindex $words end] $limits]
      continue
    }
    if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} continue
    set value ""
    set objects ""
    foreach word [lrange $words 1 end] {
      if {[string index $word 0] eq "-"} continue
      if {$value eq "" && [string is double -strict $word]} {
        set value $word
      } else {
        set objects $word
      }
    }
    if {$value eq "" || $objects eq ""} {
      error "clock_check.tcl: cannot read the clock slew limit in $file: $line"
    }
    set clocks [uplevel #0 [list subst $objects]]
    if {![llength $clocks]} {
      error "clock_check.tcl: the clock slew limit in $file names no clock: $line"
    }
    foreach clock $clocks {
      dict set limits [get_full_name $clock] [list $value $file]
    }
  }
  return $limits
}
set slew_limits [read_slew_limits $sdc {}]

# Trace a clock from its port to the register and macro clock pins, through every cell whose output
# the timer gives the clock, and collect the pins on the way
proc clock_network {port clock clock_pins} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_check.tcl: no net at clock port $port"
  }
  set pins {}
  set sinks {}
  set strays {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [sta::db_to_sta_pin $iterm]
      set name [get_full_name $pin]
      if {[dict exists $clock_pins $name]} {
        lappend pins $pin
        lappend sinks $name
        continue
      }
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      set outputs {}
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set output_pin [sta::db_to_sta_pin $output]
        if {$clock in [lmap each [get_property $output_pin clocks] { get_full_name $each }]} {
          lappend outputs $output
        }
      }
      if {![llength $outputs]} {
        lappend strays $name
        continue
      }
      lappend pins $pin
      foreach output $outputs {
        lappend pins [sta::db_to_sta_pin $output]
        lappend nets [$output getNet]
      }
    }
  }
  return [list $pins $sinks $strays]
}

# Measure each clock
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[get_property $clock is_virtual]} continue
  if {![dict exists $arrivals $name]} {
    miss "$name reaches no register or macro clock pin"
    continue
  }
  set bounded [expr {$corner eq $bound_corner}]

  # Split the listed pins from the measured ones
  set measured {}
  set listed {}
  foreach sink [dict get $arrivals $name] {
    if {[dict exists $offsets [lindex $sink 2]]} {
      lappend listed $sink
    } else {
      lappend measured $sink
    }
  }
  if {![llength $measured]} {
    miss "$name has every clock pin listed"
    continue
  }
  set measured [lsort -real -index 0 $measured]
  set times [lmap sink $measured { lindex $sink 0 }]
  set macros [llength [lsearch -all -index 1 $measured macro]]
  set registers [expr {[llength $measured] - $macros}]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]

  # Trace the network and read its worst slew
  set network {}
  set sinks {}
  set strays {}
  foreach source [get_property $clock sources] {
    lassign [clock_network [get_full_name $source] $name $clock_pins] pins reached stray
    lappend network {*}$pins
    lappend sinks {*}$reached
    lappend strays {*}$stray
  }
  if {[llength $strays]} {
    miss "$name reaches [llength $strays] pins that are neither a clock pin nor the input of a cell that passes the clock, first [lindex $strays 0]"
  }
  if {[llength [lsort -unique $sinks]] != [llength [dict get $arrivals $name]]} {
    miss "$name traces to [llength [lsort -unique $sinks]] clock pins, where the timer finds [llength [dict get $arrivals $name]]"
  }
  set worst {0 none}
  foreach pin $network {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      miss "$name has no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  }
  if {[dict exists $slew_limits $name]} {
    set slew_limit [lindex [dict get $slew_limits $name] 0]
    set slew_bound [format "at most %.3f" $slew_limit]
  } else {
    set slew_limit ""
    set slew_bound "no bound"
    miss "$name has no set_max_transition -clock_path in $sdc or the files that it sources"
  }

  # Report the figures and their bounds
  if {$bounded} {
    if {![dict exists $insertion_limits $name]} {
      error "clock_check.tcl: no insertion bound for $name, only for [dict keys $insertion_limits]"
    }
    set insertion_limit [dict get $insertion_limits $name]
    set insertion_bound [format "at most %.3f" $insertion_limit]
    set skew_bound [format "at most %.3f" $skew_limit]
  } else {
    set insertion_bound "no bound at $corner"
    set skew_bound "no bound at $corner"
  }
  puts [format "clock_check.tcl: %s %s: %d registers and %d macros, %d listed pins left out, insertion min %.3f\
    mean %.3f (%s) max %.3f ns, skew %.3f ns (%s), earliest %s, latest %s, worst transition %.3f ns (%s) at %s of %d pins" \
    $label $name $registers $macros [llength $listed] $low $mean $insertion_bound $high $skew $skew_bound \
    [lindex $measured 0 2] [lindex $measured end 2] [lindex $worst 0] $slew_bound [lindex $worst 1] [llength $network]]
  foreach sink [lsort -index 2 $listed] {
    lassign $sink time kind pin
    puts [format "clock_check.tcl: %s %s listed %s offset %.3f ns, measured %.3f ns" $label $name $pin \
      [dict get $offsets $pin] [expr {$time - $mean}]]
  }

  # Hold the figures to their bounds
  if {$bounded && [over $skew $skew_limit]} {
    miss [format "%s skew %.3f ns over the bound of %.3f ns, from %s to %s" $name $skew $skew_limit \
      [lindex $measured 0 2] [lindex $measured end 2]]
  }
  if {$bounded && [over $mean $insertion_limit]} {
    miss [format "%s mean insertion %.3f ns over the bound of %.3f ns" $name $mean $insertion_limit]
  }
  if {$slew_limit ne "" && [over [lindex $worst 0] $slew_limit]} {
    set count 0
    foreach pin $network {
      if {[over [get_property $pin slew_max] $slew_limit]} { incr count }
    }
    miss [format "%s transition %.3f ns at %s over the bound of %.3f ns, %d pins over" $name [lindex $worst 0] \
      [lindex $worst 1] $slew_limit $count]
  }
}

puts "clock_check.tcl: done, $label, [llength $misses] misses"
