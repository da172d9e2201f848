# Tool invocations

ifndef TOOLS_MK
TOOLS_MK := 1

TOOL_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# Synthesis: $(call synthesize,TOP,SDC,OUTPUT FOLDER,SOURCES,PARAMETERS)
synthesize = gatesyn tools/synth.tcl top=$(1) sdc=$(2) out=$(3) "rtl=$(4)" "parameters=$(5)" \
  platform=$(KIT_DIR) threads=$(TOOL_THREADS)

# The synthesis log's line with the cell count and the estimated clock: $(call synthesis_summary,LOG)
synthesis_summary = grep -h "FLOW-040" $(1)

# Place and route: the flow's make, with laypnr in place of openroad
LAYOUT_EXE := $(shell command -v laypnr)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) OPENROAD_EXE=$(LAYOUT_EXE)

# The router's own commands, as procs that the layout scripts source
export ROUTER_COMMANDS := $(abspath tools/router_commands.tcl)

# A Tcl script in the router's shell, settings passed by environment
layout_script = laypnr -exit -no_init -threads $(TOOL_THREADS) $(1)

# Pictures are drawn by OpenROAD's viewer off screen, from the DEF copies
picture_script = QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(1)

# OpenROAD extracts the final DEF as sign-off does, for a quick timing check. The router's own
# extraction of the same layout reads the late paths up to 0.06 ns slower.
extraction_script = openroad -exit -no_init $(1)

# Equivalence of a saved design with the RTL, in functional mode without the scan outputs:
# $(call check_equivalence,DATABASE,FOLDER,SOURCES,SYNTHESIS FOLDER)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with them below.
equivalence_libs = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
define check_equivalence
	rm -rf $(2) && mkdir -p $(2)/inputs
	EQUIV_INPUT=$(1) EQUIV_OUTPUT=$(abspath $(2))/inputs/pse.v $(call layout_script,tools/equiv_netlist.tcl) > $(2)/netlist.log 2>&1
	gatesyn ref --top pse $(addprefix --lib ,$(equivalence_libs)) --remove-port scan_out \
	  -o $(2)/inputs/pse.ref.v $(3) > $(2)/reference.log 2>&1
	cp -r $(4)/stages $(2)/inputs/stages
	printf '%s\n' \
	  "input_paths:" "  - ['inputs/pse.ref.v', 'inputs/pse.ref.v.boxes']" "  - ['inputs/pse.v', 'inputs/pse.ref.v.boxes']" \
	  "verilog_design1_top: pse" "verilog_design2_top: pse" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(equivalence_libs))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: [core_clk, ring_clk]" "control_rule: off" "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" "threads: $(TOOL_THREADS)" "budget_wall_s: 3600" > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; exit $$status
endef
space := $(subst x,,x x)
comma := ,

endif
