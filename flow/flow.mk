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

# Sign-off's extractor reads 0.9875 times the router's capacitance on the same nets (runs,
# Correlation of the extractions). The timing ECO and the hand-off views time the design with it.
EXTRACTION_GAP := 0.9875
DATA_SLEW_LIMIT := $(shell sed -n 's/^export DATA_SLEW_LIMIT = //p' flow/config_route.mk)
# Sign-off's timing reports (its timing folder), whose nets over a load or slew limit the timing ECO
# then mends alone. Left empty, the ECO mends every net over the library's limits less its margins.
CLOSURE_SIGNOFF_LIMITS ?=
# Rounds of the clock window after the two trim rounds, its width in ns, the setup guard of the
# registers that it moves and the loss that it may take from a critical pair (flow/clock_trim.tcl). The
# window met the skew bound only at a cost in setup that sign-off's goal can't take (runs, Release
# 1.4, The clock window), so the release runs none.
CLOCK_WINDOW_ROUNDS ?= 0
CLOCK_WINDOW_WIDTH ?= 0.13
CLOCK_WINDOW_GUARD ?= -0.03
CLOCK_WINDOW_PAIR_LOSS ?= 10
# Rounds of the clock schedule after the timing repair, each direction:width with the direction
# delay, advance or both, the margin below the best setup floor that the plan aims at, and the
# tolerance within which a group counts as built (flow/clock_schedule.tcl). The schedule moved the
# metal fixes' margin on both runs where it was measured (runs, Release 1.4, The clock schedule),
# so the release runs none.
CLOCK_SCHEDULE_ROUNDS ?=
CLOCK_SCHEDULE_MARGIN ?= 0.02
CLOCK_SCHEDULE_TOLERANCE ?= 0.015
# Lending target of the configuration read data over the setup margin, in ns. At 0.72 both metal
# fixes of release 1.5's first base missed setup on read_data[1], and 0.95 met it on the same route
# (runs, Release 1.5, The metal fixes).
READ_DATA_LEND_TARGET ?= 0.95
# The constraints' slew limit on clock paths, and the margin under it at which the timing ECO puts a
# repeater on a clock net (flow/clock_slews.tcl)
CLOCK_SLEW_LIMIT := $(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path .*/\1/p' constraints/pse_func.sdc)
ifneq ($(words $(CLOCK_SLEW_LIMIT)),1)
$(error constraints/pse_func.sdc must hold one set_max_transition -clock_path line, found '$(CLOCK_SLEW_LIMIT)')
endif
CLOCK_SLEW_MARGIN ?= 0.03
CLOSURE_SETTINGS := DATA_SLEW_LIMIT=$(DATA_SLEW_LIMIT) CLOSURE_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOSURE_CLOCK_SLEW_MARGIN=$(CLOCK_SLEW_MARGIN) CLOSURE_EXTRACTION_GAP=$(EXTRACTION_GAP) CLOSURE_SETUP_MARGIN=0.08 CLOSURE_HOLD_MARGIN=0.05 \
  CLOSURE_SIGNOFF_LIMITS=$(CLOSURE_SIGNOFF_LIMITS) CLOCK_WINDOW_ROUNDS=$(CLOCK_WINDOW_ROUNDS) CLOCK_WINDOW_WIDTH=$(CLOCK_WINDOW_WIDTH) \
  CLOCK_WINDOW_GUARD=$(CLOCK_WINDOW_GUARD) CLOCK_WINDOW_PAIR_LOSS=$(CLOCK_WINDOW_PAIR_LOSS) \
  CLOCK_SCHEDULE_ROUNDS="$(CLOCK_SCHEDULE_ROUNDS)" \
  CLOCK_SCHEDULE_MARGIN=$(CLOCK_SCHEDULE_MARGIN) CLOCK_SCHEDULE_TOLERANCE=$(CLOCK_SCHEDULE_TOLERANCE) \
  CLOSURE_READ_DATA_LEND=$(READ_DATA_LEND_TARGET)

# Extraction rules for the routed repair, scaled to the capacitance that sign-off reads at the slow
# corner: its own factor of 1.12, times 0.9875 for its extractor over the router's on the same nets
SIGNOFF_CAPACITANCE_SCALE := 1.106

# Key each stage by the content of its inputs and the key of the stage before. The flow reads all of
# its settings at every stage, so both settings files key the floorplan and everything after it.
content_key = $(firstword $(shell (echo '$(1)'; sha256sum $(2)) | sha256sum))
synth_key := $(call content_key,$(SYNTH_PARAMETERS),$(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/pse_func.sdc)
floorplan_key := $(call content_key,$(synth_key) $(sram_limit),flow/config.mk flow/config_route.mk flow/floorplan.tcl flow/scan_replace.tcl flow/ties.tcl flow/recurrence_margin.tcl flow/pins.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl flow/parasitics.tcl)
place_key := $(call content_key,$(floorplan_key),flow/cluster.tcl flow/macro_registers.tcl flow/scan_stitch.tcl flow/clock_port.tcl flow/spares.tcl flow/spare_mix.tcl flow/reset_tree.tcl flow/repeaters.tcl flow/release_cluster.tcl tools/write_def.tcl)
cts_key := $(call content_key,$(place_key),flow/clock_tree.tcl flow/clock_branches.tcl flow/clock_balance.tcl flow/cts.tcl flow/write_data_tree.tcl flow/repeaters.tcl flow/recovery.tcl tools/router_commands.tcl flow/late_estimates.tcl eco/pse_eco_func.sdc constraints/pse_shift.sdc)
route_key := $(call content_key,$(cts_key) $(SIGNOFF_CAPACITANCE_SCALE),flow/clock_routes.tcl tools/router_commands.tcl flow/antennas.tcl tools/route_repair.tcl scripts/scale_rules.tcl)
closure_key := $(call content_key,$(route_key) $(CLOSURE_SETTINGS),flow/closure.tcl flow/clock_slews.tcl flow/clock_schedule.tcl flow/clock_trim.tcl flow/clock_balance.tcl flow/clock_branches.tcl flow/libraries.tcl flow/spare_mix.tcl flow/signoff_parasitics.tcl tools/router_commands.tcl)
final_key := $(call content_key,$(closure_key),tools/write_def.tcl)
picture_key := $(call content_key,$(final_key),scripts/layout_picture.tcl)
clock_picture_key := $(call content_key,$(final_key),scripts/clock_picture.tcl)
views_key := $(call content_key,$(final_key) $(EXTRACTION_GAP),flow/views.tcl flow/signoff_parasitics.tcl scripts/views_constraints.tcl constraints/pse_func.sdc constraints/pse_shift.sdc)

# A stage reruns when its stamp holds another key, whatever the dates
stale = $(if $(filter $(2),$(file <$(FLOW_STAMPS)/$(1))),,flow-force)

# Log a step into the build folder, and show the end of the log if it fails
logged = { $(2); } > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# Final results for sign-off and hand-off
FINAL_DEF := $(FLOW_DIR)/pse_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
SYNTH_NETLIST := $(FLOW_DIR)/synth/pse.v

.PHONY: synth floorplan place cts route closure final picture picture-clock picture-placed views timing-check early equiv check-floorplan check-floorplan-bad check-spares check-spares-bad flow-force
flow-force: ;

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place
cts: $(FLOW_STAMPS)/cts
route: $(FLOW_STAMPS)/route
closure: $(FLOW_STAMPS)/closure
final: $(FLOW_STAMPS)/final
picture: $(FLOW_STAMPS)/picture
picture-clock: $(FLOW_STAMPS)/picture-clock
views: $(FLOW_STAMPS)/views

$(FLOW_STAMPS)/synth: $(call stale,synth,$(synth_key))
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS)
	@echo "synthesis of pse into $(FLOW_DIR)/synth"
	@$(call logged,$(FLOW_LOGS)/synth.log,$(call synthesize,pse,constraints/pse_func.sdc,$(FLOW_DIR)/synth,$(RTL_FILES),$(SYNTH_PARAMETERS)))
	@$(call synthesis_summary,$(FLOW_LOGS)/synth.log)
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
	@echo "global placement, scan stitching, spare cells and detailed placement"
	@$(call logged,$(FLOW_LOGS)/place.log,$(run_flow) do-place)
	@grep -h "scan_stitch.tcl:\|spares.tcl:\|reset_tree.tcl:" $(FLOW_LOGS)/place.log
	@$(call logged,$(FLOW_LOGS)/place_def.log,DEF_INPUT=$(FLOW_RESULTS)/3_place.odb DEF_OUTPUT=$(FLOW_WORK)/pse_place.def \
	  $(call layout_script,tools/write_def.tcl))
	@echo $(place_key) > $@

$(FLOW_STAMPS)/cts: $(call stale,cts,$(cts_key)) | $(FLOW_STAMPS)/place
	@echo "clock tree and timing repair"
	@$(call logged,$(FLOW_LOGS)/cts.log,$(run_flow) do-cts)
	@grep -h "cts.tcl:\|write_data_tree.tcl:" $(FLOW_LOGS)/cts.log
	@echo $(cts_key) > $@

$(FLOW_STAMPS)/route: $(call stale,route,$(route_key)) | $(FLOW_STAMPS)/cts
	@echo "global routing, repair, antennas, detailed routing and fill"
	@tclsh scripts/scale_rules.tcl $(KIT_DIR)/rcx_patterns.rules $(FLOW_WORK)/rules/pse_slow.rules $(SIGNOFF_CAPACITANCE_SCALE)
	@$(call logged,$(FLOW_LOGS)/route.log,$(run_flow) do-route)
	@grep -h "GRT-0096" -A9 $(FLOW_LOGS)/route.log | grep "^Total" | tail -1
	@grep -h "Total number of violations\|DRT-0199" $(FLOW_LOGS)/route.log | tail -1
	@grep -h "route_repair.tcl:" $(FLOW_LOGS)/route.log
	@cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_repaired.odb
	@echo $(route_key) > $@

# Timing ECO on the repaired routes, which the final stage then takes as the routed design
$(FLOW_STAMPS)/closure: $(call stale,closure,$(closure_key)) | $(FLOW_STAMPS)/route
	@echo "timing ECO on the routed design"
	@rm -rf $(FLOW_DIR)/closure && mkdir -p $(FLOW_DIR)/closure
	@$(call logged,$(FLOW_LOGS)/closure.log,$(CLOSURE_SETTINGS) CLOSURE_INPUT=$(FLOW_RESULTS)/5_route_repaired.odb \
	  CLOSURE_OUTPUT=$(FLOW_RESULTS)/5_route.odb CLOSURE_REPORTS=$(FLOW_WORK)/closure CLOSURE_SRAM_VIEWS=$(FLOW_WORK)/views \
	  BLOCK_SDC=eco/pse_eco_func.sdc SHIFT_SDC=constraints/pse_shift.sdc KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(KIT_DIR) \
	  TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef $(call layout_script,flow/closure.tcl))
	@grep -h "closure.tcl:" $(FLOW_LOGS)/closure.log
	@grep -h "Total number of violations\|DRT-0199" $(FLOW_LOGS)/closure.log | tail -1
	@echo $(closure_key) > $@

# Final database, netlist and parasitics, the DEF for sign-off and the merged GDS
$(FLOW_STAMPS)/final: $(call stale,final,$(final_key)) | $(FLOW_STAMPS)/closure
	@echo "final database, DEF and GDS"
	@$(call logged,$(FLOW_LOGS)/final.log,$(run_flow) do-finish)
	@$(call logged,$(FLOW_LOGS)/final_def.log,DEF_INPUT=$(FLOW_RESULTS)/6_final.odb DEF_OUTPUT=$(abspath $(FINAL_DEF)) \
	  $(call layout_script,tools/write_def.tcl))
	@$(call logged,$(FLOW_LOGS)/gds.log,$(run_flow) do-gds)
	@echo "final: netlist $(SYNTH_NETLIST), DEF $(FINAL_DEF), GDS $(FINAL_GDS)"
	@echo $(final_key) > $@

# Picture of the routed layout
$(FLOW_STAMPS)/picture: $(call stale,picture,$(picture_key)) | $(FLOW_STAMPS)/final
	@echo "picture of the routed layout"
	@$(call logged,$(FLOW_LOGS)/picture.log,PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE_PNG=$(FLOW_WORK)/pse.png \
	  KIT_DIR=$(KIT_DIR) $(call picture_script,scripts/layout_picture.tcl))
	@echo "picture: $(FLOW_DIR)/pse.png"
	@echo $(picture_key) > $@

# Picture of the clock structure on the routed layout
$(FLOW_STAMPS)/picture-clock: $(call stale,picture-clock,$(clock_picture_key)) | $(FLOW_STAMPS)/final
	@echo "picture of the clock structure"
	@$(call logged,$(FLOW_LOGS)/picture_clock.log,PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE_PNG=$(FLOW_WORK)/pse_clock.png \
	  KIT_DIR=$(KIT_DIR) $(call picture_script,scripts/clock_picture.tcl))
	@grep '^clock_picture.tcl: [0-9]' $(FLOW_LOGS)/picture_clock.log
	@echo "picture: $(FLOW_DIR)/pse_clock.png"
	@echo $(clock_picture_key) > $@

# Picture of the placed layout, before the clock tree and routing
picture-placed: place
	@$(call logged,$(FLOW_LOGS)/picture_placed.log,PICTURE_DEF=$(abspath $(FLOW_DIR)/pse_place.def) \
	  PICTURE_PNG=$(FLOW_WORK)/pse_placed.png KIT_DIR=$(KIT_DIR) $(call picture_script,scripts/layout_picture.tcl))
	@echo "picture: $(FLOW_DIR)/pse_placed.png"

# Hand-off views, each timing view in a session of its own. The constraints of each mode are written
# for each corner with the reference pins that sign-off's procedures choose there on the final layout,
# since the register nearest the mean clock arrival is not the same at both corners. The views' own
# constraints are the functional ones resolved without their driving cells, as the top reads them.
$(FLOW_STAMPS)/views: $(call stale,views,$(views_key)) | $(FLOW_STAMPS)/final
	@echo "hand-off views into $(FLOW_DIR)/views/handoff"
	@mkdir -p $(FLOW_DIR)/views/handoff
	@rm -f $(FLOW_DIR)/views/handoff/*.sdc
	@for corner in slow fast; do \
	  for mode in func shift; do \
	    $(call logged,$(FLOW_LOGS)/views_$${mode}_$$corner.log,VIEWS_CORNER=$$corner VIEWS_DB=$(FLOW_RESULTS)/6_final.odb \
	      VIEWS_CONSTRAINTS=constraints/pse_$$mode.sdc VIEWS_RESOLVED=$(FLOW_WORK)/views/handoff/pse_$${mode}_$$corner.sdc \
	      KIT_DIR=$(KIT_DIR) VIEWS_SRAM=$(FLOW_WORK)/views VIEWS_WORK=$(FLOW_WORK)/views/extraction_$$corner \
	      VIEWS_EXTRACTION_GAP=$(EXTRACTION_GAP) $(call layout_script,scripts/views_constraints.tcl)); \
	    grep -h "views_constraints.tcl: .* is -clock\|views_constraints.tcl: wrote" $(FLOW_LOGS)/views_$${mode}_$$corner.log; \
	  done; \
	  $(call logged,$(FLOW_LOGS)/views_views_$$corner.log,VIEWS_CORNER=$$corner VIEWS_DB=$(FLOW_RESULTS)/6_final.odb \
	    VIEWS_CONSTRAINTS=constraints/pse_func.sdc VIEWS_NO_DRIVERS=1 VIEWS_RESOLVED=$(FLOW_WORK)/views/handoff/pse_views_$$corner.sdc \
	    KIT_DIR=$(KIT_DIR) VIEWS_SRAM=$(FLOW_WORK)/views VIEWS_WORK=$(FLOW_WORK)/views/extraction_$$corner \
	    VIEWS_EXTRACTION_GAP=$(EXTRACTION_GAP) $(call layout_script,scripts/views_constraints.tcl)); \
	  grep -h "views_constraints.tcl: .* is -clock\|views_constraints.tcl: wrote" $(FLOW_LOGS)/views_views_$$corner.log; \
	  $(call logged,$(FLOW_LOGS)/views_$$corner.log,VIEWS_CORNER=$$corner VIEWS_DB=$(FLOW_RESULTS)/6_final.odb \
	    VIEWS_SDC=$(FLOW_WORK)/views/handoff/pse_views_$$corner.sdc VIEWS_OUT=$(FLOW_WORK)/views/handoff KIT_DIR=$(KIT_DIR) \
	    VIEWS_SRAM=$(FLOW_WORK)/views VIEWS_WORK=$(FLOW_WORK)/views/extraction_$$corner VIEWS_EXTRACTION_GAP=$(EXTRACTION_GAP) VIEWS_LIBRARY=pse \
	    $(call layout_script,flow/views.tcl)); \
	done
	@cp $(FINAL_GDS) $(FLOW_DIR)/views/handoff/pse.gds
	@ls $(FLOW_DIR)/views/handoff
	@echo $(views_key) > $@

# Functional timing of the final layout on sign-off's extraction and scales, in about a minute
timing-check: final
	@rm -rf $(FLOW_DIR)/timing && mkdir -p $(FLOW_DIR)/timing
	@$(call logged,$(FLOW_LOGS)/timing_extraction.log,KIT_DIR=$(KIT_DIR) EXTRACTION_DEF=$(abspath $(FINAL_DEF)) \
	  EXTRACTION_SPEF=$(FLOW_WORK)/timing/extracted.spef $(call extraction_script,scripts/signoff_extraction.tcl))
	@sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(FLOW_DIR)/timing/extracted.spef > $(FLOW_DIR)/timing/slow.spef
	@sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(FLOW_DIR)/timing/extracted.spef > $(FLOW_DIR)/timing/fast.spef
	@grep -q "^\*C_UNIT 1.12 PF$$" $(FLOW_DIR)/timing/slow.spef || { echo "timing-check: FAIL, no capacitance unit to scale"; exit 1; }
	@$(call logged,$(FLOW_LOGS)/timing_check.log,KIT_DIR=$(KIT_DIR) TIMING_SRAM_VIEWS=$(FLOW_WORK)/views \
	  TIMING_DB=$(FLOW_RESULTS)/6_final.odb TIMING_SDC=constraints/pse_func.sdc TIMING_FOLDER=$(FLOW_WORK)/timing \
	  $(call layout_script,tools/signoff_timing.tcl))
	@grep -h "signoff_timing.tcl:" $(FLOW_LOGS)/timing_check.log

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

# The same check on a copy with a turned macro, a cell in the keep-out, a pin on the north edge and a chained
# flop renamed as a spare, which must fail, the last on the chain coverage
check-floorplan-bad: place
	@mkdir -p $(FLOW_DIR)/bad
	CASE_INPUT=$(FLOW_RESULTS)/3_place.odb CASE_OUTPUT=$(FLOW_WORK)/bad/3_place.odb \
	  $(call layout_script,tests/cases/floorplan_bad.tcl)
	@if CHECK_STAGE=placed CHECK_DB=$(FLOW_WORK)/bad/3_place.odb $(call layout_script,scripts/check_floorplan.tcl) \
	    > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	  cat $(FLOW_LOGS)/check_floorplan_bad.log; echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi; \
	grep -h "^check_floorplan: .*MISS" $(FLOW_LOGS)/check_floorplan_bad.log; \
	grep -q "^check_floorplan: chain coverage MISS" $(FLOW_LOGS)/check_floorplan_bad.log || \
	  { echo "check-floorplan-bad: FAIL, the check took the renamed flop for a spare"; exit 1; }; \
	echo "check-floorplan-bad: the check failed, as it must"

# Spare clusters of a layout, the final one unless SPARE_DB names another. SPARES_USED lists the spares
# that a metal fix may have connected, which the report then counts as used.
SPARE_DB ?= $(FLOW_RESULTS)/6_final.odb
SPARES_USED ?=
check-spares:
	@test -f $(SPARE_DB) || { echo "check-spares: FAIL, no database at $(SPARE_DB)"; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	@SPARE_DB=$(abspath $(SPARE_DB)) SPARES_USED="$(SPARES_USED)" $(call layout_script,scripts/spare_report.tcl) \
	  > $(FLOW_LOGS)/spare_report.log 2>&1; status=$$?; \
	grep -h "^spare_report:" $(FLOW_LOGS)/spare_report.log; \
	test $$status -eq 0 && grep -q "^spare_report: PASS" $(FLOW_LOGS)/spare_report.log || \
	  { tail -5 $(FLOW_LOGS)/spare_report.log; echo "check-spares: FAIL"; exit 1; }

# The same report on copies with every spare removed, a spare gate wired into the logic, the clusters
# around the core's centre removed and a register cluster short of one gate, each of which must fail
# on its own fault
check-spares-bad:
	@test -f $(SPARE_DB) || { echo "check-spares-bad: FAIL, no database at $(SPARE_DB)"; exit 1; }
	@mkdir -p $(FLOW_DIR)/bad
	@for damage in removed:"no spare cells" used:"is connected outside its cluster" far:"from the nearest cluster, over" register:"of kind ao21, not"; do \
	  case=$${damage%%:*}; fault=$${damage#*:}; \
	  $(call logged,$(FLOW_LOGS)/spares_$$case.log,CASE_DAMAGE=$$case CASE_INPUT=$(abspath $(SPARE_DB)) \
	    CASE_OUTPUT=$(FLOW_WORK)/bad/spares_$$case.odb $(call layout_script,tests/cases/spares_damage.tcl)); \
	  grep -h "^spares_damage.tcl:" $(FLOW_LOGS)/spares_$$case.log; \
	  if SPARE_DB=$(FLOW_WORK)/bad/spares_$$case.odb $(call layout_script,scripts/spare_report.tcl) \
	      > $(FLOW_LOGS)/spare_report_$$case.log 2>&1; then \
	    echo "check-spares-bad: FAIL, the report passed the layout with $$case spares"; exit 1; \
	  fi; \
	  grep -q "^spare_report: .*$$fault" $(FLOW_LOGS)/spare_report_$$case.log || \
	    { echo "check-spares-bad: FAIL, the report on $$case spares did not say '$$fault'"; exit 1; }; \
	  echo "check-spares-bad: the report failed on $$case spares, as it must"; \
	done
	@SPARE_DB=$(FLOW_WORK)/bad/spares_used.odb SPARES_USED=spare_c00_nand2_0 $(call layout_script,scripts/spare_report.tcl) \
	  > $(FLOW_LOGS)/spare_report_listed.log 2>&1; \
	grep -q "^spare_report: used spare_c00_nand2_0 (nand2)" $(FLOW_LOGS)/spare_report_listed.log && \
	  ! grep -q "is connected outside its cluster" $(FLOW_LOGS)/spare_report_listed.log || \
	  { echo "check-spares-bad: FAIL, the report did not count the wired spare as used once it was listed"; exit 1; }
	@echo "check-spares-bad: PASS, and the wired spare counts as used once it is listed"
