# Clock arrival at every register and macro clock pin

# Measure each sink at the midpoint of its early and late arrival, which takes the 5% derates out
# and leaves the tree's own delay from the clock port
set block [ord::get_db_block]
set arrivals {}
set unread {}
foreach pin [all_registers -clock_pins] {
  set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    set rise [lindex [$clock waveform] 0]
    set pattern [format {\(%s \^\) r (\S+):(\S+) f (\S+):(\S+)} [string map {[ \\[ ] \\]} $name]]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
      lappend unread "[get_full_name $pin] ($name)"
      continue
    }
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
      set time [expr {($rise_early + $rise_late) / 2 - $rise}]
    } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
      set time [expr {($fall_early + $fall_late) / 2 - $rise}]
    } else {
      lappend unread "[get_full_name $pin] ($name)"
      continue
    }
    dict lappend arrivals $name [list $time $kind [get_full_name $pin]]
  }
}
if {[llength $unread]} {
  error "[file tail [info script]]: no clock arrival at [llength $unread] clock pins, first [lindex $unread 0]"
}
