# Layout settings of the state update trial

FLOW_SOURCE := $(abspath $(dir $(DESIGN_CONFIG)))
TRIAL_WORK ?= $(abspath $(FLOW_SOURCE)/../build/trial/nfa_update)

export DESIGN_NAME = nfa_update
export DESIGN_NICKNAME = nfa_update
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(TRIAL_WORK)
export NUM_CORES = 8
export OR_SEED = 1

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TRIAL_WORK)/synth/nfa_update.v
export SDC_FILE = $(FLOW_SOURCE)/trial_nfa.sdc
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# A small square die, so the recurrence is placed as one compact cluster
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1
export PLACE_DENSITY = 0.70

# Scan flops as in the block
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)/scan_replace.tcl

# Clock tree within the fanout limit of 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
