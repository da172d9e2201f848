# Clock trunk first in detailed routing

# Route the trunk's nets, which carry its non-default rule, ahead of the signal nets, so that they
# keep the layers and spacing on which the branches were balanced
set trunk {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk [$net getName] }
}
source $::env(ROUTER_COMMANDS)
set ::env(DETAILED_ROUTE_ARGS) [concat [list -or_seed $::env(OR_SEED) -verbose 1 -drc_report_iter_step 5] [first_route_arguments $trunk]]
puts "clock_routes.tcl: [llength $trunk] trunk nets routed first"
