# Clock tree, routing and finishing settings of the pattern search engine

# Constraints read again behind the tree, with the shift mode for its hold repair
export BLOCK_SDC = $(PROJECT_ROOT)/constraints/pse_func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/pse_shift.sdc

# Clock tree within the fanout limit of 8, with its skew bounded, and repair behind it
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SOURCE)/cts.tcl
# Margins over the router's extraction. Sign-off reads 12% more capacitance at the slow corner, which
# cost up to 0.4 ns of setup, and its hold came out within 10 ps of the router's.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.08

# Global routing, with antennas repaired on the guides
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/antennas.tcl

# Detailed routing, then repair on the extracted routes with the same margins, under names of their own
# since the flow passes its margin variables to the earlier stages only
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl

# Fill cells alone, since decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
