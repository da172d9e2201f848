# Clock tree, routing and finishing settings of the pattern search engine

# Constraints read again behind the tree
export BLOCK_SDC = $(PROJECT_ROOT)/constraints/pse_func.sdc

# Clock tree within the fanout limit of 8, with its skew bounded, and repair behind it
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SOURCE)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Global routing, with antennas repaired on the guides
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/antennas.tcl

# Detailed routing, then repair on the extracted routes
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl

# Fill cells alone, since decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
