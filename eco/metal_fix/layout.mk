# Metal fix of both revisions on their spare cells

include tools/metal_fix.mk

METAL_FIX_RTL ?= build/metal-fix/rtl
METAL_FIX_DIR := build/metal-fix
METAL_FIX_SYNTH := $(METAL_FIX_DIR)/synth
METAL_FIX_DELTA := $(METAL_FIX_DIR)/delta
ECO_METAL_FIX_DIR := build/eco-metal-fix
# Cells of the delta logic: the gate kinds of the spare mix, and the OR2 and AND2 that the mapping puts
# on AND-OR or MUX2 spares. A layout of another mix takes its own list on the command line.
SPARE_KINDS ?= $(shell awk '$$2 ~ /^sg13g2_/ && $$2 !~ /sdf|tie/ { print $$2 }' flow/spare_mix.tcl) sg13g2_or2_1 sg13g2_and2_1
METAL_FIX_BASE ?= $(FLOW_RESULTS)/6_final.odb
ECO_METAL_FIX_BASE ?= $(ECO_RESULTS)/6_final.odb
# Two and a half cluster pitches (242 um): the Manhattan radius that holds the 13 clusters whose NAND2 and AOI21 spares the fix needs
FIX_MAX_DISTANCE ?= 600
METAL_FIX_SCRIPTS := flow/libraries.tcl flow/signoff_parasitics.tcl tools/signoff_timing.tcl eco/metal_fix.tcl eco/metal_fix_route.tcl eco/metal_fix_splice.tcl eco/metal_fix_trim.tcl eco/metal_fix_wires.tcl

# Key the patched RTL's synthesis by its sources, and each round by its database, the delta logic and the scripts
metal_fix_rtl_files := $(patsubst rtl/%,$(METAL_FIX_RTL)/%,$(RTL_FILES))
metal_fix_synth_key := $(call content_key,$(metal_fix_sources_key),tools/synth.tcl tools/tools.mk constraints/pse_func.sdc)
metal_fix_delta_key := $(call content_key,$(SPARE_KINDS),eco/metal_fix_delta.sv tools/synth_onto.tcl tools/metal_fix.mk flow/spare_mix.tcl)
metal_fix_key = $(call content_key,$(1) $(metal_fix_delta_key) $(FIX_MAX_DISTANCE) $(EXTRACTION_GAP),$(METAL_FIX_SCRIPTS) $(2) flow/parasitics.tcl tools/write_def.tcl)
metal_fix_stale = $(if $(filter $(2),$(file <$(1))),,flow-force)

.PHONY: metal-fix-synth metal-fix-delta metal-fix eco-metal-fix metal-fix-timing eco-metal-fix-timing metal-fix-equiv

metal-fix-synth: $(METAL_FIX_DIR)/stamps/synth
metal-fix-delta: $(METAL_FIX_DIR)/stamps/delta
metal-fix: $(METAL_FIX_DIR)/stamps/fix
eco-metal-fix: $(ECO_METAL_FIX_DIR)/stamps/fix

# Synthesize the patched RTL, which sign-off's equivalence takes as the metal fix's netlist
$(METAL_FIX_DIR)/stamps/synth: $(call metal_fix_stale,$(METAL_FIX_DIR)/stamps/synth,$(metal_fix_synth_key)) | $(METAL_FIX_DIR)/sources.stamp
	@for file in $(metal_fix_rtl_files); do test -f $$file || { echo "metal-fix-synth: FAIL, no patched RTL at $$file"; exit 1; }; done
	@mkdir -p $(METAL_FIX_DIR)/stamps $(METAL_FIX_DIR)/logs
	@echo "synthesis of the patched RTL into $(METAL_FIX_SYNTH)"
	@$(call logged,$(METAL_FIX_DIR)/logs/synth.log,$(call synthesize,pse,constraints/pse_func.sdc,$(METAL_FIX_SYNTH),$(metal_fix_rtl_files),))
	@$(call synthesis_summary,$(METAL_FIX_DIR)/logs/synth.log)
	@echo $(metal_fix_synth_key) > $@

# Synthesize the delta logic onto the spare kinds alone
$(METAL_FIX_DIR)/stamps/delta: $(call metal_fix_stale,$(METAL_FIX_DIR)/stamps/delta,$(metal_fix_delta_key))
	@mkdir -p $(METAL_FIX_DIR)/stamps $(METAL_FIX_DIR)/logs
	@echo "synthesis of the delta logic onto the spare kinds into $(METAL_FIX_DELTA)"
	@$(call logged,$(METAL_FIX_DIR)/logs/delta.log,$(call synthesize_onto,metal_fix_delta,$(METAL_FIX_DELTA),eco/metal_fix_delta.sv,$(SPARE_KINDS)))
	@$(call synthesis_summary,$(METAL_FIX_DIR)/logs/delta.log)
	@echo $(metal_fix_delta_key) > $@

# One round on a revision's routed database: $(call metal_fix_round,FOLDER,VARIANT,DATABASE,FUNCTIONAL SDC,DEF NAME).
# Mapping and routing repeat up to three times, each barring the spares whose pins the router could
# not reach before. The splice then fails on any violation left.
define metal_fix_round
	@echo "metal fix on $(3) into $(1)"
	@rm -rf $(1)/results $(1)/logs/ihp-sg13g2 $(1)/objects $(1)/reports/ihp-sg13g2 $(1)/fix
	@mkdir -p $(1)/stamps $(1)/logs $(1)/fix $(1)/views $(abspath $(1))/results/ihp-sg13g2/pse/$(2)
	@cp $(FLOW_DIR)/views/RM_IHPSG13_*.lib $(1)/views/
	@: > $(1)/fix/barred.txt
	@for attempt in 1 2 3; do \
	  $(call logged,$(1)/logs/fix_map_$$attempt.log,KIT_DIR=$(KIT_DIR) FIX_SRAM_VIEWS=$(1)/views FIX_SDC=$(4) \
	    FIX_EXTRACTION=$(1)/fix/extraction FIX_EXTRACTION_GAP=$(EXTRACTION_GAP) FIX_INPUT=$(3) FIX_DELTA=$(METAL_FIX_DELTA)/metal_fix_delta.v \
	    FIX_BARRED=$(1)/fix/barred.txt FIX_MAX_DISTANCE=$(FIX_MAX_DISTANCE) FIX_OUTPUT=$(1)/fix/edited.odb FIX_DEF=$(1)/fix/edited.def FIX_PLAN=$(1)/fix/plan.tcl \
	    FIX_SPARES=$(1)/fix/spares.tsv $(call layout_script,eco/metal_fix.tcl)); \
	  grep -h "metal_fix.tcl: .*\(gates\|route anew\| left\)" $(1)/logs/fix_map_$$attempt.log; \
	  $(call logged,$(1)/logs/fix_route_$$attempt.log,KIT_DIR=$(KIT_DIR) FIX_DEF=$(1)/fix/edited.def FIX_PLAN=$(1)/fix/plan.tcl \
	    FIX_REPORTS=$(1)/fix FIX_WIRES=$(1)/fix/wires.tcl FIX_BAR=$(1)/fix/bar.txt $(call layout_script,eco/metal_fix_route.tcl)); \
	  grep -h "metal_fix_route.tcl: .*\(released\|violations left\)" $(1)/logs/fix_route_$$attempt.log; \
	  if [ -z "$$(tr -d ' \n' < $(1)/fix/bar.txt)" ]; then break; fi; \
	  cat $(1)/fix/bar.txt >> $(1)/fix/barred.txt; \
	done
	@rm -f $(1)/fix/splice_failed
	@KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(KIT_DIR) TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef \
	  FIX_SRAM_VIEWS=$(1)/views FIX_EDITED=$(1)/fix/edited.odb FIX_PLAN=$(1)/fix/plan.tcl FIX_WIRES=$(1)/fix/wires.tcl \
	  FIX_REPORTS=$(1)/fix FIX_SDC=$(4) FIX_OUTPUT=$(abspath $(1))/results/ihp-sg13g2/pse/$(2)/6_1_fill.odb \
	  $(call layout_script,eco/metal_fix_splice.tcl) > $(1)/logs/fix_splice.log 2>&1 || touch $(1)/fix/splice_failed
	@grep -h "metal_fix_splice.tcl: .*\(slack\|violations\|faults\|compared\|FAIL\)" $(1)/logs/fix_splice.log
	@test -f $(abspath $(1))/results/ihp-sg13g2/pse/$(2)/6_1_fill.odb || { tail -20 $(1)/logs/fix_splice.log; exit 1; }
	@$(call logged,$(1)/logs/final.log,$(call orfs,$(FLOW_CONFIG)) FLOW_WORK=$(abspath $(1)) FLOW_VARIANT=$(2) do-6_report)
	@$(call logged,$(1)/logs/final_def.log,DEF_INPUT=$(abspath $(1))/results/ihp-sg13g2/pse/$(2)/6_final.odb \
	  DEF_OUTPUT=$(abspath $(1))/$(5) $(call layout_script,tools/write_def.tcl))
	@$(call logged,$(1)/logs/gds.log,$(call orfs,$(FLOW_CONFIG)) FLOW_WORK=$(abspath $(1)) FLOW_VARIANT=$(2) do-gds)
	@echo "metal fix: DEF $(1)/$(5), GDS $(1)/results/ihp-sg13g2/pse/$(2)/6_final.gds, spares in $(1)/fix/spares.tsv"
	@if [ -f $(1)/fix/splice_failed ]; then echo "metal fix: FAIL, the layout is written for sign-off but its own checks failed"; exit 1; fi
endef

metal_fix_base_key = $(call metal_fix_key,$(final_key),constraints/pse_func.sdc)
$(METAL_FIX_DIR)/stamps/fix: $(call metal_fix_stale,$(METAL_FIX_DIR)/stamps/fix,$(metal_fix_base_key)) | $(FLOW_STAMPS)/final $(METAL_FIX_DIR)/stamps/delta $(METAL_FIX_DIR)/stamps/synth
	$(call metal_fix_round,$(METAL_FIX_DIR),metal-fix,$(METAL_FIX_BASE),constraints/pse_func.sdc,pse_metal_fix.def)
	@echo $(metal_fix_base_key) > $@

metal_fix_eco_key = $(call metal_fix_key,$(eco_key),eco/pse_eco_func.sdc)
$(ECO_METAL_FIX_DIR)/stamps/fix: $(call metal_fix_stale,$(ECO_METAL_FIX_DIR)/stamps/fix,$(metal_fix_eco_key)) | $(ECO_STAMPS)/eco $(METAL_FIX_DIR)/stamps/delta $(METAL_FIX_DIR)/stamps/synth
	$(call metal_fix_round,$(ECO_METAL_FIX_DIR),eco-metal-fix,$(ECO_METAL_FIX_BASE),eco/pse_eco_func.sdc,pse_eco_metal_fix.def)
	@echo $(metal_fix_eco_key) > $@

# Timing of a metal fix on sign-off's extraction and scales, in both modes:
# $(call metal_fix_timing,FOLDER,VARIANT,DEF NAME,FUNCTIONAL SDC,SHIFT SDC)
define metal_fix_timing
	@rm -rf $(1)/timing && mkdir -p $(1)/timing
	@$(call logged,$(1)/logs/timing_extraction.log,KIT_DIR=$(KIT_DIR) EXTRACTION_DEF=$(abspath $(1))/$(3) \
	  EXTRACTION_SPEF=$(abspath $(1))/timing/extracted.spef $(call extraction_script,scripts/signoff_extraction.tcl))
	@sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(1)/timing/extracted.spef > $(1)/timing/slow.spef
	@sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(1)/timing/extracted.spef > $(1)/timing/fast.spef
	@grep -q "^\*C_UNIT 1.12 PF$$" $(1)/timing/slow.spef || { echo "metal-fix-timing: FAIL, no capacitance unit to scale"; exit 1; }
	@for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(4) || echo $(5)); \
	  $(call logged,$(1)/logs/timing_$$mode.log,KIT_DIR=$(KIT_DIR) TIMING_SRAM_VIEWS=$(abspath $(1))/views \
	    TIMING_DB=$(abspath $(1))/results/ihp-sg13g2/pse/$(2)/6_final.odb TIMING_SDC=$$sdc TIMING_FOLDER=$(abspath $(1))/timing \
	    $(call layout_script,tools/signoff_timing.tcl)); \
	  echo "$$mode: $$(grep -h "signoff_timing.tcl: setup" $(1)/logs/timing_$$mode.log)"; \
	done
endef

metal-fix-timing: metal-fix
	$(call metal_fix_timing,$(METAL_FIX_DIR),metal-fix,pse_metal_fix.def,constraints/pse_func.sdc,constraints/pse_shift.sdc)

eco-metal-fix-timing: eco-metal-fix
	$(call metal_fix_timing,$(ECO_METAL_FIX_DIR),eco-metal-fix,pse_eco_metal_fix.def,eco/pse_eco_func.sdc,eco/pse_eco_shift.sdc)

# Equivalence of the fixed base with the patched RTL, as a quick check ahead of sign-off
metal-fix-equiv: metal-fix
	$(call check_equivalence,$(METAL_FIX_DIR)/results/ihp-sg13g2/pse/metal-fix/6_final.odb,$(METAL_FIX_DIR)/equiv,$(abspath $(metal_fix_rtl_files)),$(METAL_FIX_SYNTH))

# Final databases of the two metal-fix revisions
METAL_FIX_RESULTS := $(abspath $(METAL_FIX_DIR))/results/ihp-sg13g2/pse/metal-fix
ECO_METAL_FIX_RESULTS := $(abspath $(ECO_METAL_FIX_DIR))/results/ihp-sg13g2/pse/eco-metal-fix

.PHONY: check-floorplan-metal-fix check-floorplan-eco-metal-fix

# Floorplan and scan targets on the routed metal-fix revisions. The round stamps only a clean layout,
# so these checks take the written one as it stands.
check-floorplan-metal-fix:
	@test -f $(METAL_FIX_RESULTS)/6_final.odb || { echo "check-floorplan-metal-fix: FAIL, no layout at $(METAL_FIX_RESULTS)"; exit 1; }
	CHECK_STAGE=routed CHECK_DB=$(METAL_FIX_RESULTS)/6_final.odb $(call layout_script,scripts/check_floorplan.tcl)

check-floorplan-eco-metal-fix:
	@test -f $(ECO_METAL_FIX_RESULTS)/6_final.odb || { echo "check-floorplan-eco-metal-fix: FAIL, no layout at $(ECO_METAL_FIX_RESULTS)"; exit 1; }
	CHECK_STAGE=routed CHECK_REVISION=eco CHECK_DB=$(ECO_METAL_FIX_RESULTS)/6_final.odb $(call layout_script,scripts/check_floorplan.tcl)

.PHONY: check-spares-eco check-spares-metal-fix check-spares-eco-metal-fix

# Spares of the other revisions: the ECO revision keeps every spare open, and each metal fix may use
# those that its mapping lists
used_spares = $(shell awk -F '\t' 'NR > 1 && $$4 != "-" { print $$4 }' $(1) 2>/dev/null)

check-spares-eco: eco
	@$(MAKE) --no-print-directory check-spares SPARE_DB=$(ECO_RESULTS)/6_final.odb

check-spares-metal-fix:
	@test -s $(METAL_FIX_DIR)/fix/spares.tsv || { echo "check-spares-metal-fix: FAIL, no list of used spares"; exit 1; }
	@$(MAKE) --no-print-directory check-spares SPARE_DB=$(METAL_FIX_RESULTS)/6_final.odb \
	  SPARES_USED="$(call used_spares,$(METAL_FIX_DIR)/fix/spares.tsv)"

check-spares-eco-metal-fix:
	@test -s $(ECO_METAL_FIX_DIR)/fix/spares.tsv || { echo "check-spares-eco-metal-fix: FAIL, no list of used spares"; exit 1; }
	@$(MAKE) --no-print-directory check-spares SPARE_DB=$(ECO_METAL_FIX_RESULTS)/6_final.odb \
	  SPARES_USED="$(call used_spares,$(ECO_METAL_FIX_DIR)/fix/spares.tsv)"

.PHONY: metal-fix-distance-bad metal-fix-layers-bad

# The mapping must refuse spares beyond the distance limit, here with every spare near DROPPED barred
metal-fix-distance-bad: metal-fix
	@mkdir -p $(METAL_FIX_DIR)/bad
	@$(call logged,$(METAL_FIX_DIR)/logs/distance_bad_case.log,CASE_INPUT=$(METAL_FIX_BASE) \
	  CASE_OUTPUT=$(METAL_FIX_DIR)/bad/barred.txt $(call layout_script,tests/cases/metal_fix_far_spares.tcl))
	@grep -h "^metal_fix_far_spares.tcl:" $(METAL_FIX_DIR)/logs/distance_bad_case.log
	@if KIT_DIR=$(KIT_DIR) FIX_SRAM_VIEWS=$(METAL_FIX_DIR)/views FIX_SDC=constraints/pse_func.sdc \
	    FIX_INPUT=$(METAL_FIX_BASE) FIX_DELTA=$(METAL_FIX_DELTA)/metal_fix_delta.v FIX_BARRED=$(METAL_FIX_DIR)/bad/barred.txt \
	    FIX_MAX_DISTANCE=$(FIX_MAX_DISTANCE) FIX_OUTPUT=$(METAL_FIX_DIR)/bad/edited.odb FIX_DEF=$(METAL_FIX_DIR)/bad/edited.def \
	    FIX_PLAN=$(METAL_FIX_DIR)/bad/plan.tcl FIX_SPARES=$(METAL_FIX_DIR)/bad/spares.tsv \
	    $(call layout_script,eco/metal_fix.tcl) > $(METAL_FIX_DIR)/logs/distance_bad.log 2>&1; then \
	  echo "metal-fix-distance-bad: FAIL, the mapping took spares that far"; exit 1; \
	fi
	@grep -q "over the limit of $(FIX_MAX_DISTANCE) um" $(METAL_FIX_DIR)/logs/distance_bad.log || \
	  { echo "metal-fix-distance-bad: FAIL, the mapping stopped for another reason, see $(METAL_FIX_DIR)/logs/distance_bad.log"; exit 1; }
	@grep -h "metal_fix.tcl: FAIL" $(METAL_FIX_DIR)/logs/distance_bad.log
	@echo "metal-fix-distance-bad: PASS, the distance limit refuses the mapping"

# The splice must refuse routed wires with a segment above Metal3
metal-fix-layers-bad: metal-fix
	@mkdir -p $(METAL_FIX_DIR)/bad
	@tclsh tests/cases/metal_fix_upper_damage.tcl $(METAL_FIX_DIR)/fix/wires.tcl $(METAL_FIX_DIR)/bad/wires.tcl
	@if KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(KIT_DIR) TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef FIX_SRAM_VIEWS=$(METAL_FIX_DIR)/views \
	    FIX_EDITED=$(METAL_FIX_DIR)/fix/edited.odb FIX_PLAN=$(METAL_FIX_DIR)/fix/plan.tcl FIX_WIRES=$(METAL_FIX_DIR)/bad/wires.tcl \
	    FIX_REPORTS=$(METAL_FIX_DIR)/bad FIX_SDC=constraints/pse_func.sdc FIX_OUTPUT=$(abspath $(METAL_FIX_DIR))/bad/6_1_fill.odb \
	    $(call layout_script,eco/metal_fix_splice.tcl) > $(METAL_FIX_DIR)/logs/layers_bad.log 2>&1; then \
	  echo "metal-fix-layers-bad: FAIL, the splice took wire above Metal3"; exit 1; \
	fi
	@grep -q "nets changed above Metal3" $(METAL_FIX_DIR)/logs/layers_bad.log || \
	  { echo "metal-fix-layers-bad: FAIL, the splice stopped for another reason, see $(METAL_FIX_DIR)/logs/layers_bad.log"; exit 1; }
	@grep -h "metal_fix_splice.tcl: FAIL" $(METAL_FIX_DIR)/logs/layers_bad.log
	@echo "metal-fix-layers-bad: PASS, the layer check refuses the splice"
