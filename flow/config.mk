# Layout settings of the pattern search engine

FLOW_SOURCE := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FLOW_SOURCE)/..)
FLOW_WORK ?= $(PROJECT_ROOT)/build/flow

export DESIGN_NAME = pse
export DESIGN_NICKNAME = pse
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(FLOW_WORK)
export NUM_CORES = 8
export OR_SEED = 1

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_WORK)/synth/pse.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/pse_func.sdc

# SRAM views at both corners, the timing views being copies with the read data limit mended
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(FLOW_WORK)/views/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(FLOW_WORK)/views/$(SRAM)_fast_1p32V_m55C.lib

# Layer parasitics, with the vias at the technology LEF's resistance
export LAYER_PARASITICS_FILE = $(FLOW_SOURCE)/parasitics.tcl

# Floorplan, scan replacement, pins and power grid
export PRE_FLOORPLAN_TCL = $(FLOW_SOURCE)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_SOURCE)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SOURCE)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SOURCE)/pins.tcl
export PDN_TCL = $(FLOW_SOURCE)/pdn.tcl

# Placement, with the recurrence fenced during global placement and the chains stitched after it
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/cluster.tcl
export CLUSTER_FILL = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SOURCE)/release_cluster.tcl
# A density of 0.55 left the fewest overflowing edges and the best slack of the densities tried
export PLACE_DENSITY = 0.55

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

include $(FLOW_SOURCE)/config_route.mk
