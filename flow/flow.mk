# Layout flow of the pattern search engine

include tools/tools.mk
include flow/trial_nfa.mk

FLOW_DIR ?= build/flow
FLOW_WORK := $(abspath $(FLOW_DIR))
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_PARAMETERS ?=
SIGNOFF_CONFIG ?= signoff/pse.toml
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pse/base
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_LOGS := $(FLOW_DIR)/logs
run_flow = $(call orfs,$(FLOW_CONFIG)) FLOW_WORK=$(FLOW_WORK)

# The SRAM views give the read data a capacitance limit of 6.4e-14 in a library counted in pF, which no
# cell meets. The flow reads copies with the 64 fF that the load tables end at, and the constraints set it too.
sram_views = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C,RM_IHPSG13_1P_256x64_c2_bm_bist_$(corner).lib)
sram_limit = s/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/

# Key each stage by the content of its inputs and the key of the stage before
content_key = $(firstword $(shell (echo '$(1)'; sha256sum $(2)) | sha256sum))
synth_key := $(call content_key,$(SYNTH_PARAMETERS),$(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/pse_func.sdc)
floorplan_key := $(call content_key,$(synth_key) $(sram_limit),flow/config.mk flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl)
place_key := $(call content_key,$(floorplan_key),flow/cluster.tcl flow/scan_stitch.tcl flow/release_cluster.tcl tools/write_def.tcl)

# A stage reruns when its stamp holds another key, whatever the dates
stale = $(if $(filter $(2),$(file <$(FLOW_STAMPS)/$(1))),,flow-force)

# Log a step into the build folder, and show the end of the log if it fails
logged = { $(2); } > $(1) 2>&1 || { tail -40 $(1); exit 1; }

.PHONY: synth floorplan place early equiv check-floorplan check-floorplan-bad flow-force
flow-force: ;

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place

$(FLOW_STAMPS)/synth: $(call stale,synth,$(synth_key))
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS)
	@echo "synthesis of pse into $(FLOW_DIR)/synth"
	@$(call logged,$(FLOW_LOGS)/synth.log,$(call synthesize,pse,constraints/pse_func.sdc,$(FLOW_DIR)/synth,$(RTL_FILES),$(SYNTH_PARAMETERS)))
	@grep -h "FLOW-040" $(FLOW_LOGS)/synth.log
	@echo $(synth_key) > $@

$(FLOW_STAMPS)/floorplan: $(call stale,floorplan,$(floorplan_key)) | $(FLOW_STAMPS)/synth
	@echo "floorplan, scan replacement, pins and power grid"
	@rm -f $(FLOW_STAMPS)/place
	@mkdir -p $(FLOW_DIR)/views
	@for view in $(sram_views); do \
	  sed -e '$(sram_limit)' $(KIT_DIR)/lib/$$view > $(FLOW_DIR)/views/$$view; \
	done
	@$(call logged,$(FLOW_LOGS)/floorplan.log,$(run_flow) do-yosys-canonicalize do-yosys do-1_synth do-floorplan)
	@grep -h "floorplan.tcl:\|scan_replace.tcl:" $(FLOW_LOGS)/floorplan.log
	@echo $(floorplan_key) > $@

$(FLOW_STAMPS)/place: $(call stale,place,$(place_key)) | $(FLOW_STAMPS)/floorplan
	@echo "global placement, scan stitching and detailed placement"
	@$(call logged,$(FLOW_LOGS)/place.log,$(run_flow) do-place)
	@grep -h "scan_stitch.tcl:" $(FLOW_LOGS)/place.log
	@$(call logged,$(FLOW_LOGS)/place_def.log,DEF_INPUT=$(FLOW_RESULTS)/3_place.odb DEF_OUTPUT=$(FLOW_WORK)/pse_place.def \
	  $(call layout_script,tools/write_def.tcl))
	@echo $(place_key) > $@

# Constraints and taps of the placed design, before routing
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/pse_place.def

# Equivalence of the placed netlist with the RTL
equiv: place
	$(call check_equivalence,$(FLOW_RESULTS)/3_place.odb,$(FLOW_DIR)/equiv,$(abspath $(RTL_FILES)),$(FLOW_DIR)/synth)

# Floorplan and scan targets, utilization on the floorplan before any repair and the rest on the placed design
check-floorplan: place
	CHECK_STAGE=floorplan CHECK_DB=$(FLOW_RESULTS)/2_floorplan.odb $(call layout_script,scripts/check_floorplan.tcl)
	CHECK_STAGE=placed CHECK_DB=$(FLOW_RESULTS)/3_place.odb $(call layout_script,scripts/check_floorplan.tcl)

# The same check on a copy with a turned macro, a cell in the keep-out and a pin on the north edge, which must fail
check-floorplan-bad: place
	@mkdir -p $(FLOW_DIR)/bad
	CASE_INPUT=$(FLOW_RESULTS)/3_place.odb CASE_OUTPUT=$(FLOW_WORK)/bad/3_place.odb \
	  $(call layout_script,tests/cases/floorplan_bad.tcl)
	@if CHECK_STAGE=placed CHECK_DB=$(FLOW_WORK)/bad/3_place.odb $(call layout_script,scripts/check_floorplan.tcl); then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-bad: the check failed, as it must"; fi
