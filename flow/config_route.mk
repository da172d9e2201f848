# Clock tree, routing and finishing settings of the pattern search engine

# Constraints read again behind the tree, with the shift mode for its hold repair
export BLOCK_SDC = $(PROJECT_ROOT)/constraints/pse_func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/pse_shift.sdc

# Clock tree within the fanout limit of 8, with its skew bounded, and repair behind it
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SOURCE)/cts.tcl

# Slow corner's wire estimates behind the tree, at the capacitance that sign-off reads on the routed
# design: 1.27 times the platform's estimate on the placement of run k1 (runs, Correlation)
export ESTIMATE_SCALE_SLOW = 1.27

# Margins behind the tree. The slow corner's wire estimates are scaled there to what sign-off reads
# once the design is routed, and the setup margin makes the repair work on every path within 0.6 ns
# of the clock, while cells can still move. With 0.3 the state update missed sign-off by 0.08 ns;
# 0.6 met it by the most of the margins tried (runs, Closure of functional setup).
export SETUP_SLACK_MARGIN = 0.6
export HOLD_SLACK_MARGIN = 0.08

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
