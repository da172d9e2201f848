# ECO revision of the pattern search engine

ECO_DIR ?= build/eco
ECO_BASE ?= $(FLOW_RESULTS)/6_final.odb
ECO_WORK := $(abspath $(ECO_DIR))
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/pse/eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_DEF := $(ECO_DIR)/pse_eco.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds
run_eco_flow = $(call orfs,$(FLOW_CONFIG)) FLOW_WORK=$(ECO_WORK) FLOW_VARIANT=eco

# Key the round by the base layout's key and the content of its own scripts and constraints
eco_key := $(call content_key,$(final_key),eco/eco.tcl eco/pins.tcl eco/pse_eco_func.sdc constraints/pse_func.sdc flow/parasitics.tcl flow/libraries.tcl tools/write_def.tcl)

.PHONY: eco
eco: $(ECO_STAMPS)/eco

# Run the round on the routed base, then the final stage, the DEF for sign-off and the merged GDS
$(ECO_STAMPS)/eco: $(if $(filter $(eco_key),$(file <$(ECO_STAMPS)/eco)),,flow-force) | $(FLOW_STAMPS)/final
	@echo "ECO round on $(ECO_BASE)"
	@rm -rf $(ECO_WORK)/results $(ECO_WORK)/logs/ihp-sg13g2 $(ECO_WORK)/objects $(ECO_WORK)/reports/ihp-sg13g2
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_RESULTS) $(ECO_DIR)/views
	@cp $(FLOW_DIR)/views/RM_IHPSG13_*.lib $(ECO_DIR)/views/
	@$(call logged,$(ECO_LOGS)/eco.log,ECO_INPUT=$(ECO_BASE) ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_SDC=eco/pse_eco_func.sdc ECO_SRAM_VIEWS=$(ECO_DIR)/views ECO_REPORTS=$(ECO_REPORTS) KIT_DIR=$(KIT_DIR) \
	  PLATFORM_DIR=$(KIT_DIR) TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef \
	  $(call layout_script,eco/eco.tcl))
	@grep -h "eco.tcl:" $(ECO_LOGS)/eco.log
	@grep -h "Total number of violations\|DRT-0199" $(ECO_LOGS)/eco.log | tail -1
	@$(call logged,$(ECO_LOGS)/final.log,$(run_eco_flow) do-6_report)
	@$(call logged,$(ECO_LOGS)/final_def.log,DEF_INPUT=$(ECO_RESULTS)/6_final.odb DEF_OUTPUT=$(abspath $(ECO_DEF)) \
	  $(call layout_script,tools/write_def.tcl))
	@$(call logged,$(ECO_LOGS)/gds.log,$(run_eco_flow) do-gds)
	@echo "eco: DEF $(ECO_DEF), GDS $(ECO_GDS)"
	@echo $(eco_key) > $@

.PHONY: check-floorplan-eco check-floorplan-eco-bad

# Floorplan and scan targets on the routed ECO revision, with the report stream on the north edge
check-floorplan-eco: eco
	CHECK_STAGE=routed CHECK_REVISION=eco CHECK_DB=$(ECO_RESULTS)/6_final.odb $(call layout_script,scripts/check_floorplan.tcl)

# The same check on copies with one fault each: a report pin on the east edge, one in the east half of the
# north edge, two record bits swapped and a wire through the keep-out. Each must fail on its own verdict.
check-floorplan-eco-bad: eco
	@mkdir -p $(ECO_DIR)/bad $(ECO_LOGS)
	@for fault in pin_off_north pin_east_half bits_swapped keepout_wire; do \
	  case $$fault in \
	    pin_*) wanted="pins report";; \
	    bits_swapped) wanted="bit order report";; \
	    keepout_wire) wanted="keep-out metal";; \
	  esac; \
	  echo "check-floorplan-eco-bad: copy with $$fault, log in $(ECO_LOGS)/floorplan_bad_$$fault.log"; \
	  $(call logged,$(ECO_LOGS)/floorplan_bad_$$fault.log,CASE_FAULT=$$fault CASE_INPUT=$(ECO_RESULTS)/6_final.odb \
	    CASE_OUTPUT=$(ECO_WORK)/bad/$$fault.odb $(call layout_script,tests/cases/floorplan_eco_bad.tcl)); \
	  if CHECK_STAGE=routed CHECK_REVISION=eco CHECK_DB=$(ECO_WORK)/bad/$$fault.odb \
	    $(call layout_script,scripts/check_floorplan.tcl) > $(ECO_LOGS)/check_floorplan_$$fault.log 2>&1; then \
	    echo "check-floorplan-eco-bad: FAIL, the check passed the copy with $$fault"; exit 1; \
	  fi; \
	  grep "MISS" $(ECO_LOGS)/check_floorplan_$$fault.log; \
	  grep -q "^check_floorplan: $$wanted MISS" $(ECO_LOGS)/check_floorplan_$$fault.log || \
	    { echo "check-floorplan-eco-bad: FAIL, the check did not miss $$wanted on the copy with $$fault"; exit 1; }; \
	done; \
	echo "check-floorplan-eco-bad: PASS, the check failed on every damaged copy, as it must"
