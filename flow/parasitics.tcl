# Layer parasitics

# Take the platform's wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# Give the vias the resistance that the technology LEF states, where the platform sets a tenth of it.
# Sign-off extracts with the LEF's values. Without them the router read hold 0.13 ns and setup 0.19 ns
# better than it.
set channel [open $::env(TECH_LEF)]
set cut 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer] || [regexp {^END\s} $line]} { set cut 0 }
  if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
  if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}
close $channel
