# Timing and IR summary of a sign-off run

package require json

set usage "usage: tclsh scripts/signoff_summary.tcl timing RUN OUTPUT | ir RUN FEEDS OUTPUT"
set kind [lindex $argv 0]
if {$kind eq "timing" && [llength $argv] == 3} {
  lassign $argv kind run output
} elseif {$kind eq "ir" && [llength $argv] == 4} {
  lassign $argv kind run feeds output
} else {
  puts stderr $usage
  exit 2
}

proc fail {message} {
  puts stderr "signoff_summary.tcl: FAIL, $message"
  exit 1
}

proc need {file} {
  if {![file isfile $file]} { fail "no [file tail $file] in the sign-off run, looked for $file" }
  return $file
}

proc slurp {file} {
  set channel [open [need $file]]
  set text [read $channel]
  close $channel
  return $text
}

# Read the run's report and the check that this summary rests on
if {![file isdirectory $run]} { fail "no sign-off run in $run" }
set report [json::json2dict [slurp $run/report.json]]
set check [expr {$kind eq "timing" ? "slack" : "ir"}]
if {![dict exists $report checks $check items]} { fail "$run/report.json has no $check check" }
set items [dict get $report checks $check items]
set lines {}
lappend lines "[expr {$kind eq "timing" ? "Timing" : "Static IR drop"}] of [dict get $report name]\
  from the sign-off run in $run"
lappend lines "Verdict of the run: [dict get $report verdict]. Its $check check: [dict get $report checks $check status]."

# Read each path of a timing report: its group, slack, startpoint and endpoint
proc paths {file} {
  set found {}
  set path {}
  foreach line [split [slurp $file] \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      if {[dict size $path]} { fail "$file: the path from [dict get $path start] has no slack" }
      set path [dict create start $start]
    }
    if {![dict size $path]} continue
    if {[regexp {^Endpoint: (\S+)} $line -> end]} { dict set path end $end }
    if {[regexp {^Path Group: (.+)$} $line -> group]} { dict set path group $group }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      foreach key {end group} {
        if {![dict exists $path $key]} { fail "$file: a path from [dict get $path start] has no [string map {end endpoint} $key]" }
      }
      lappend found [list [dict get $path group] $slack [dict get $path start] [dict get $path end]]
      set path {}
    }
  }
  if {[dict size $path]} { fail "$file: the path from [dict get $path start] has no slack" }
  if {![llength $found]} { fail "$file holds no path" }
  return $found
}

# Summarize every mode and corner: the sign-off items, then the worst paths of its reports
if {$kind eq "timing"} {
  set figures [dict get $report checks slack figures]
  set scenes {}
  dict for {name figure} $figures {
    if {[regexp {^setup_slack_(.+)_ns$} $name -> scene] && [regexp {^([^_]+)_(.+)$} $scene -> mode corner]} {
      lappend scenes [list $mode $corner]
    }
  }
  if {![llength $scenes]} { fail "$run/report.json gives no setup slack for any mode and corner" }
  set order {slow 0 typ 1 fast 2}
  set ranked [lmap scene $scenes {
    set prefix [lindex [split [lindex $scene 1] _] 0]
    list {*}$scene [expr {[dict exists $order $prefix] ? [dict get $order $prefix] : 3}]
  }]
  foreach scene [lsort -integer -index 2 [lsort -index 1 [lsort -index 0 $ranked]]] {
    lassign $scene mode corner rank
    lappend lines "" "Mode $mode, corner $corner"
    lappend lines "  Sign-off items"
    set kinds {}
    foreach item $items {
      if {![regexp "^(\[a-z_\]+)/$mode/$corner\$" [dict get $item name] -> item_kind]} continue
      lappend kinds $item_kind
      lappend lines [format "    %-14s %-5s %s" $item_kind [dict get $item status] [dict get $item text]]
    }
    foreach needed {setup hold} {
      if {$needed ni $kinds} { fail "$run/report.json has no $needed item for $mode $corner" }
    }
    foreach {listing side} {setup.rpt setup hold.rpt hold} {
      set worst [dict get $figures ${side}_slack_${mode}_${corner}_ns value]
      set found [paths $run/timing/$mode/$corner/$listing]
      set least [tcl::mathfunc::min {*}[lmap path $found { lindex $path 1 }]]
      if {abs($least - $worst) > 0.0005} {
        fail "$listing of $mode $corner reaches [format %.4f $least] ns, and the run's worst is [format %.4f $worst] ns"
      }
      lappend lines "  Worst paths of each group, $listing (worst [format %.3f $worst] ns)"
      foreach path $found {
        lassign $path group slack start end
        lappend lines [format "    %-14s %8.3f ns  %s to %s" $group $slack $start $end]
      }
    }
  }
}

# Summarize each rail of the feed points file: its drop and the points that fed it
if {$kind eq "ir"} {
  set points {}
  set rail ""
  set number 0
  foreach line [split [slurp $feeds] \n] {
    incr number
    set text [string trim $line]
    if {$rail eq ""} {
      if {[regexp {^sources\.(\w+)\s*=\s*\[$} $text -> rail]} { dict set points $rail {} }
      continue
    }
    if {$text eq "\]"} { set rail ""; continue }
    if {![regexp {^\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\],?$} $text -> layer x y]} {
      fail "$feeds:$number: cannot parse '$text'"
    }
    dict lappend points $rail [list $layer $x $y]
  }
  if {$rail ne ""} { fail "$feeds: the list of $rail has no end" }
  if {![dict size $points]} { fail "$feeds gives no feed points" }

  set channel [open [need $run/layout/final.def]]
  set head [read $channel 2000]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $head -> units]} { fail "$run/layout/final.def gives no units" }
  lappend lines ""
  lappend lines [format "%-5s %-8s %-22s %s" Rail Supply "Worst drop" "Average drop"]
  set fed {}
  dict for {rail wanted} $points {

    # Read the rail's drop from its log
    set log [slurp $run/ir/$rail.log]
    foreach {key pattern} {supply {Supply voltage\s*:\s*(\S+) V} worst {Worstcase IR drop\s*:\s*(\S+) V}
                           average {Average IR drop\s*:\s*(\S+) V} percent {Percentage drop\s*:\s*(\S+) %}} {
      if {![regexp $pattern $log -> value]} { fail "$run/ir/$rail.log has no line for the $key" }
      set $key $value
    }
    lappend lines [format "%-5s %-8s %-22s %s" $rail "[format %.2f $supply] V" \
      "[format %.3f [expr {$worst * 1e3}]] mV ($percent%)" "[format %.3f [expr {$average * 1e3}]] mV"]

    # Match each point of the file to a source of the run, which is a small box round the point
    set runner [interp create -safe]
    $runner eval {namespace eval ::so {}}
    foreach line [split [slurp $run/ir/$rail.tcl] \n] {
      if {[string match "set ::so::sources *" $line]} { $runner eval $line }
    }
    if {![$runner eval {info exists ::so::sources}]} { fail "$run/ir/$rail.tcl names no sources" }
    set sources [$runner eval {set ::so::sources}]
    interp delete $runner
    if {[llength $sources] != [llength $wanted]} {
      fail "the run fed $rail at [llength $sources] points, and $feeds gives [llength $wanted]"
    }
    foreach point $wanted {
      lassign $point layer x y
      set inside 0
      foreach source $sources {
        lassign $source source_layer box
        lassign $box x1 y1 x2 y2
        if {$source_layer eq $layer && $x1 <= $x * $units && $x * $units <= $x2 && $y1 <= $y * $units && $y * $units <= $y2} {
          set inside 1
          break
        }
      }
      if {!$inside} { fail "the run did not feed $rail at $layer ($x, $y) um of $feeds" }
    }
    set xs [lsort -real -unique [lmap point $wanted { lindex $point 1 }]]
    set ys [lsort -real -unique [lmap point $wanted { lindex $point 2 }]]
    lappend fed [format "  %s: %d points on %d %s straps, x %.1f to %.1f um, y %.1f to %.1f um" $rail [llength $wanted] \
      [llength $xs] [join [lsort -unique [lmap point $wanted { lindex $point 0 }]] ", "] \
      [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
  }

  # Check that every rail the run solved has its feed points, and list the sign-off items
  foreach file [glob -nocomplain $run/ir/*.log] {
    set rail [file rootname [file tail $file]]
    if {![dict exists $points $rail]} { fail "the run solved $rail, for which $feeds gives no points" }
  }
  lappend lines "" "Sign-off items, with the worst node of each rail"
  foreach item $items {
    lappend lines [format "  %-9s %-5s %s" [dict get $item name] [dict get $item status] [dict get $item text]]
  }
  lappend lines "" "Feed points of $feeds, each of which the run used"
  lappend lines {*}$fed
}

# Hold the run to the layout and constraints in the tree, so that the summary describes them
set matched {}
dict for {file digest} [dict get $report inputs] {
  if {[file extension $file] ni {.def .gds .sdc}} continue
  if {![file isfile $file]} { fail "$file, an input of the run, is gone" }
  if {[lindex [exec sha256sum $file] 0] ne $digest} { fail "$file has changed since the sign-off run in $run" }
  lappend matched $file
}
if {![llength $matched]} { fail "$run/report.json lists no layout or constraints among its inputs" }
set lines [linsert $lines 2 "The run's layout and constraints are those in the tree: [join $matched {, }]."]

# Write the summary in one piece, so that a failure leaves no part of it
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "signoff_summary.tcl: wrote the $kind summary of $run to $output"
