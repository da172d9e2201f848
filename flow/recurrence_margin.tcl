# Setup margins of the state update and the capture banks

# Give the state update's registers and the capture banks' clock pins a larger setup uncertainty
# than the clock's, for the repairs alone. On the same layout sign-off reads the state update's
# ends up to 0.17 ns later than the placement estimates, and the capture banks' inputs, whose paths
# are padded for the banks' hold time, up to 0.47 ns later, against 0.09 ns for the other ends. The
# constraints that sign-off and the views read don't have these margins.
set margins [list {u_nfa_update.*/CLK} $::env(RECURRENCE_SETUP_MARGIN) \
  {u_capture_store.u_capture_bank*.u_macro/A_CLK} $::env(CAPTURE_SETUP_MARGIN)]
foreach {pattern margin} $margins {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    utl::error FLW 961 "recurrence_margin.tcl: no clock pin matches $pattern"
  }
  set_clock_uncertainty -setup [expr {$::env(CORE_SETUP_UNCERTAINTY) + $margin}] $pins
  puts "recurrence_margin.tcl: [llength $pins] clock pins of $pattern get $margin ns more setup uncertainty"
}
