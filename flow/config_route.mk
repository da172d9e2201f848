# Clock tree, routing and finishing settings of the pattern search engine

# Constraints read again behind the tree, with the shift mode for its hold repair. The repairs read
# the ECO revision's port budgets, the longer ones outside the block, since the ECO round adds only
# repeaters to the report wires and leaves the logic behind every port as the base has it.
export BLOCK_SDC = $(PROJECT_ROOT)/eco/pse_eco_func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/pse_shift.sdc

# Clock structure of both clocks, built ahead of the tree builder, which makes only the leaves below
# each branch (flow/clock_tree.tcl). Its bounds are the specification's (doc/plan.rst, Clock tree).
export PRE_CTS_TCL = $(FLOW_SOURCE)/clock_tree.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SOURCE)/clock_routes.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Skew and mean insertion delay of both trees at the slow corner, which the clock check holds on the
# final layout. The skew leaves out the clock pins with listed offsets.
export CLOCK_SKEW_LIMIT = 0.15
export CORE_CLOCK_INSERTION_LIMIT = 1.879
export RING_CLOCK_INSERTION_LIMIT = 1.2

export POST_CTS_TCL = $(FLOW_SOURCE)/cts.tcl

# Data slew limit of every repair: a fifth under the slow library's index point of 1.263 ns, above which
# its tables take one step to 2.507 ns, for the repair's reading of a slew against sign-off's
export DATA_SLEW_LIMIT = 1.0

# Slow corner's wire estimates behind the tree, at the capacitance that sign-off reads on the routed
# design: 1.27 times the platform's estimate on the placement of run k1 (runs, Correlation)
export ESTIMATE_SCALE_SLOW = 1.27

# Margins behind the tree. On run n's final layout sign-off read every end outside the state update
# at most 0.09 ns later than the scaled estimates, so the repairs keep 0.1 ns. The state update's
# ends read up to 0.17 ns later, and the layout still changes after this repair, so its registers
# get 0.5 ns more from a setup uncertainty on their clock pins (flow/recurrence_margin.tcl). With a
# margin of 0.3 ns there it missed sign-off by 0.08 ns; 0.6 met it (runs, Closure of functional setup).
# The capture banks' inputs read up to 0.47 ns later than their estimates on run p2's layout, so
# their clock pins get 0.4 ns more.
export SETUP_SLACK_MARGIN = 0.1
export RECURRENCE_SETUP_MARGIN = 0.5
export CAPTURE_SETUP_MARGIN = 0.4
export CORE_SETUP_UNCERTAINTY = 0.218
export HOLD_SLACK_MARGIN = 0.08

# Effort and price of time in area of the setup repair behind the tree, where the state update's
# ends are nearly all that miss
export TREE_REPAIR_EFFORT = high
export TREE_AREA_PER_PERIOD = 3

# Setup slack over which a data cell behind the tree takes a smaller size, and how far the worst
# slack may fall for it
export RECOVERY_SLACK = 1.0
export RECOVERY_TOLERANCE = 0.05

# Global routing, with antennas repaired on the guides
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/antennas.tcl

# Detailed routing, then repair on the extracted routes, with margins under names of their own since
# the flow passes its margin variables to the earlier stages only. The repair extracts with the kit's
# rules scaled to what sign-off reads at the slow corner (flow.mk writes them), so the setup margin
# is only for what the two extractors differ net by net.
export ROUTED_RULES = $(FLOW_WORK)/rules/pse_slow.rules
export ROUTED_SETUP_MARGIN = 0.05
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl

# Fill cells alone, since decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
