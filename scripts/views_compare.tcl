# Liberty views against sign-off at the ports

set kit $::env(KIT_DIR)
set views $::env(COMPARE_VIEWS)
set prefix $::env(COMPARE_PREFIX)
set run $::env(COMPARE_RUN)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set work $::env(COMPARE_WORK)
set causes_file $::env(COMPARE_CAUSES)
set limit 0.050
proc fail {message} {
  puts "views_compare.tcl: FAIL, $message"
  exit 1
}

# Find the view, its latencies, the sign-off table and the libraries of this mode and corner
set corners {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C.lib}
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C.lib}
}
if {![dict exists $corners $corner]} {
  fail "no corner $corner, only [dict keys $corners]"
}
lassign [dict get $corners $corner] signoff_corner cells
if {$mode ni {func shift}} {
  fail "no mode $mode, only func and shift"
}
set view $views/${prefix}_$corner.lib
set latencies $views/${prefix}_latency_$corner.txt
set table $run/timing/$mode/$signoff_corner/sta.tsv
foreach file [list $view $latencies $table $causes_file] {
  if {![file isfile $file]} {
    fail "no [file tail $file] in [file dirname $file]"
  }
}
file mkdir $work
set label "[file tail $view] against [file tail $run] in $mode at $signoff_corner"

# Read the documented causes: group, check, mode, corner, sign-off run and section. Each names a
# group whose paths sign-off's table does not list, so nothing there is compared.
set causes {}
set channel [open $causes_file]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(setup|hold)\s+(func|shift|\*)\s+(slow|fast|\*)\s+(\S+)\s+hidden\s+(\S.*)$} $line \
      -> group check which where revision section]} {
    fail "[file tail $causes_file] line $number cannot be parsed: $line"
  }
  lappend causes [list $group $check $which $where $revision $section]
}
close $channel

# Parse the sign-off table. Each kind has its fields, and a line of any other form stops the check.
set budgets {}
set periods {}
set uncertainty {}
set cases {}
set slacks {}
set loads {}
set driver {}
set derates {}
set known {call cell cell_arc clock diode end loaded macro_pin nearest port reference register sink width worst}
set channel [open $table]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if {$kind in $known} continue
  set parsed 0
  if {$kind eq "slack"} {
    lassign $fields - side role port slack end start
    if {[llength $fields] == 7 && $side in {max min} && [string is double -strict $slack]} {
      lappend slacks [list $role $slack $end $start]
      set parsed 1
    }
  } elseif {$kind eq "sdc"} {
    set command [lindex $fields 1]
    set words [lrange $fields 2 end]
    switch -- $command {
      set_input_delay - set_output_delay {
        set value [lindex $words 0]
        set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
        set target [lindex $words end]
        set bound [expr {"-max" in $words ? "max" : ("-min" in $words ? "min" : "")}]
        if {[string is double -strict $value] && [regexp {^clocks:(\S+)$} $clock -> clock]
            && [regexp {^ports:(\S+)$} $target -> port] && $bound ne ""} {
          dict set budgets $port $bound [list [string range $command 4 end-6] $clock $value]
          set parsed 1
        }
      }
      create_clock {
        lassign $words - name - period source
        if {[string is double -strict $period] && [regexp {^ports:(\S+)$} $source -> source]} {
          dict set periods $name [list $period $source]
          set parsed 1
        }
      }
      set_clock_uncertainty {
        lassign $words which value clock
        if {$which in {-setup -hold} && [string is double -strict $value]} {
          dict set uncertainty $clock $which $value
          set parsed 1
        }
      }
      set_case_analysis {
        lassign $words value target
        if {[regexp {^ports:(\S+)$} $target -> port]} {
          dict set cases $port $value
          set parsed 1
        }
      }
      set_load {
        lassign $words - value target
        if {[string is double -strict $value] && [regexp {^ports:(\S+)$} $target -> port]} {
          dict set loads $port $value
          set parsed 1
        }
      }
      set_driving_cell {
        set cell [lindex $words [expr {[lsearch -exact $words -lib_cell] + 1}]]
        set pin [lindex $words [expr {[lsearch -exact $words -pin] + 1}]]
        if {$cell ne "" && $pin ne ""} {
          dict set driver cell $cell
          dict set driver pin $pin
          set parsed 1
        }
      }
      set_timing_derate {
        lassign $words which value
        if {$which in {-early -late} && [string is double -strict $value] && [llength $words] == 2} {
          lappend derates $which $value
          set parsed 1
        }
      }
      set_propagated_clock - set_max_capacitance - set_max_transition - set_multicycle_path -
      set_max_delay - set_false_path {
        set parsed 1
      }
    }
  }
  if {!$parsed} {
    fail "[file tail $table] line $number cannot be parsed: [string range $line 0 160]"
  }
}
close $channel
foreach {name what} [list budgets "port budgets" periods clocks slacks slacks driver "driving cell" derates derates] {
  if {![llength [set $name]]} {
    fail "[file tail $table] holds no $what"
  }
}
puts "views_compare.tcl: $label, [llength $slacks] endpoint slacks and [dict size $budgets] port budgets read"
if {[lsort [dict keys $derates]] ne {-early -late}} {
  fail "[file tail $table] gives derates '$derates', not one early and one late"
}

# Take each clock's latency of this mode from the views, and derate it early and late as the
# block's constraints derate its cells
set latency {}
set channel [open $latencies]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(func|shift)\t(\S+)\t([0-9.]+)\t(\S+)$} $line -> which clock value pin]} {
    fail "[file tail $latencies] line $number cannot be parsed: $line"
  }
  if {$which eq $mode} {
    dict set latency $clock [list [expr {$value * [dict get $derates -early]}] [expr {$value * [dict get $derates -late]}]]
    puts [format "views_compare.tcl: %s latency %.4f ns at %s, %.4f ns early and %.4f ns late" $clock $value $pin \
      {*}[dict get $latency $clock]]
  }
}
close $channel
foreach clock [dict keys $periods] {
  if {![dict exists $latency $clock]} {
    fail "[file tail $latencies] gives no $mode latency of $clock"
  }
}

# Report the change against release 1.3's latencies, which a top built for that release still uses.
# Release 1.3 gave the same figures in both modes and in every revision, to 1 ps.
set release_1_3 {slow {core_clk 1.7753 ring_clk 1.4659} fast {core_clk 0.7625 ring_clk 0.6227}}
foreach clock [dict keys $periods] {
  set now [expr {([lindex [dict get $latency $clock] 0] / [dict get $derates -early])}]
  set then [dict get $release_1_3 $corner $clock]
  puts [format "views_compare.tcl: %s %s latency %.4f ns against release 1.3's %.4f ns, a change of %+.4f ns" \
    $label $clock $now $then [expr {$now - $then}]]
}

# Read the block's view and the cells that drive the top's inputs
read_liberty $kit/lib/$cells
read_liberty $view
set block [get_lib_cells -quiet */pse]
if {[llength $block] != 1} {
  fail "[file tail $view] holds [llength $block] cells named pse"
}

# Write the top's netlist from the block's ports, buses whole
set buses {}
foreach pin [get_lib_pins -of_objects $block] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set range [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : [list $index $index]}]
    dict set buses $base [list $direction [list [expr {max($index, [lindex $range 0])}] [expr {min($index, [lindex $range 1])}]]]
  } elseif {[regexp {^\w+$} $name]} {
    dict set buses $name [list $direction {}]
  } else {
    fail "[file tail $view] has a pin named '$name', which the top cannot connect"
  }
}
set netlist $work/pse_top.v
set channel [open $netlist w]
puts $channel "module pse_top ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
  lassign $shape direction range
  puts $channel [expr {[llength $range] ? "  $direction \[[join $range :]\] $name;" : "  $direction $name;"}]
}
puts $channel "  pse u_pse ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design pse_top

# Take the view's clock tree delays at each clock pin, from the first entry of each table, which
# is at an ideal clock edge
set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set trees {}
dict for {clock shape} $periods {
  set source [lindex $shape 1]
  set start [lsearch -exact $lines "    pin(\"$source\") \{"]
  if {$start < 0} {
    fail "[file tail $view] has no pin $source"
  }
  set bound ""
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^    pin\(} $line]} break
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> bound]} continue
    if {$bound ne "" && [regexp {values\("([-0-9.eE+]+)[,"]} $line -> delay]} {
      if {![dict exists $trees $source $bound]} {
        dict set trees $source $bound $delay
      }
      set bound ""
    }
  }
  foreach bound {min max} {
    if {![dict exists $trees $source $bound]} {
      fail "[file tail $view] gives no $bound clock tree delay at $source"
    }
  }
  puts "views_compare.tcl: [file tail $view] clock tree delay at $source [dict get $trees $source min] to [dict get $trees $source max] ns"
}

# Write the top's constraints: the block's clocks, derates and budgets. An ideal latency counts to
# the registers, inside the view too. The block's clock pins get the view's clock tree delay, so
# that they stand at the clock's edge. The outside registers stand at the views' latency, late for
# setup and early for hold, which the port delays carry.
set constraints $work/pse_top.sdc
set channel [open $constraints w]
dict for {clock shape} $periods {
  lassign $shape period source
  puts $channel "create_clock -name $clock -period $period \[get_ports {$source}\]"
  dict for {which value} [dict get $uncertainty $clock] {
    puts $channel "set_clock_uncertainty $which $value \[get_clocks {$clock}\]"
  }
  foreach bound {min max} {
    puts $channel "set_clock_latency -$bound [dict get $trees $source $bound] \[get_pins {u_pse/$source}\]"
  }
}

# Derate the view's arcs as the block's constraints derate its cells, and hold the scan controls
foreach {which value} $derates {
  puts $channel "set_timing_derate $which $value"
}
dict for {port value} $cases {
  puts $channel "set_case_analysis $value \[get_ports {$port}\]"
}

# Drive and load the ports, and give them the block's budgets. The table gives loads in fF, and the
# libraries count in pF.
puts $channel "set_driving_cell -lib_cell [dict get $driver cell] -pin [dict get $driver pin] \[all_inputs\]"
dict for {port value} $loads {
  puts $channel "set_load [expr {$value / 1000.0}] \[get_ports {$port}\]"
}
dict for {port bounds} $budgets {
  dict for {bound budget} $bounds {
    lassign $budget direction clock value
    set outside [lindex [dict get $latency $clock] [expr {$bound eq "max" ? 1 : 0}]]
    set value [expr {$direction eq "input" ? $value + $outside : $value - $outside}]
    puts $channel "set_${direction}_delay -clock $clock -$bound -add_delay [format %.6f $value] \[get_ports {$port}\]"
  }
}
close $channel

# Read the top's constraints, which must give no message
utl::teeStringBegin
set code [catch {read_sdc $constraints} message]
set messages [utl::teeStringEnd]
if {$code} {
  fail "[file tail $constraints] stops at an error: $message"
}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
    fail "[file tail $constraints] gives a message while it is read: $line"
  }
}
puts "views_compare.tcl: wrote and read $netlist and $constraints"

# Compare each port group at setup and hold
set groups {
  fill_in {input {fill_data[*] fill_valid}}
  fill_ready_out {output {fill_ready}}
  report_out {output {report_record[*] report_valid}}
  report_ready_in {input {report_ready}}
  ring_in {input {ring_in_data[*] ring_in_valid ring_in_first}}
  ring_out {output {ring_out_data[*] ring_out_valid ring_out_first}}
}
set failures 0
dict for {group shape} $groups {
  lassign $shape direction patterns
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    fail "the top has no port of the $group group ($patterns)"
  }
  set names [lmap port $ports { get_full_name $port }]
  foreach {check side} {setup max hold min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay $side -sort_by_slack -group_path_count 1]
      set role $check
    } else {
      set paths [find_timing_paths -to $ports -path_delay $side -sort_by_slack -group_path_count 1]
      set role "output $check"
    }
    if {![llength $paths]} {
      fail "$label has no $check path through the $group ports in the top"
    }
    set top [get_property [lindex $paths 0] slack]
    set through [get_full_name [get_property [lindex $paths 0] [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]

    # Sign-off lists the worst path of each endpoint, so a group's figure is its worst listed path
    set signoff ""
    set count 0
    foreach row $slacks {
      lassign $row kind slack end start
      if {$kind ne $role} continue
      if {[expr {$direction eq "input" ? $start : $end}] ni $names} continue
      incr count
      if {$signoff eq "" || $slack < $signoff} {
        set signoff $slack
      }
    }
    set hidden ""
    foreach entry $causes {
      lassign $entry name kind which where revision section
      if {$name ne $group || $kind ne $check || $which ni [list $mode *] || $where ni [list $corner *]} continue
      if {$revision in [list [file tail $run] *]} {
        set hidden $section
      }
    }
    if {$signoff eq "" || $hidden ne ""} {
      if {$signoff ne ""} {
        puts "views_compare.tcl: FAIL, $label $group $check: sign-off lists $count endpoints, but [file tail $causes_file] calls the group hidden"
        incr failures
      } elseif {$hidden eq ""} {
        puts "views_compare.tcl: FAIL, $label $group $check: no endpoint of sign-off's table has its worst path through the group"
        incr failures
      } else {
        puts [format "views_compare.tcl: %s %s %s top %.4f ns at %s, hidden in sign-off's table (%s)" \
          $label $group $check $top $through $hidden]
      }
      continue
    }
    set difference [expr {$top - $signoff}]
    set line [format "%s %s %s sign-off %.4f ns (%d endpoints), top %.4f ns at %s, difference %+.1f ps" \
      $label $group $check $signoff $count $top $through [expr {$difference * 1000}]]

    # Hold the difference to the limit
    if {abs($difference) <= $limit} {
      puts "views_compare.tcl: $line"
    } else {
      puts [format "views_compare.tcl: FAIL, %s, %.1f ps off, over %.0f ps" $line \
        [expr {abs($difference) * 1000}] [expr {$limit * 1000}]]
      incr failures
    }
  }
}
if {$failures} {
  fail "$label, $failures comparisons out of bounds"
}
puts "views_compare.tcl: $label, every difference is within [expr {$limit * 1000}] ps"
