# Hand-off reports, pin tables and the ECO revision's views

HANDOFF_THREADS ?= 4
REPORTS_DIR ?= build/reports
REPORTS_VIEWS := $(REPORTS_DIR)/views
SIGNOFF_RUN_BASE ?= build/signoff/pse
SIGNOFF_RUN_ECO ?= build/signoff/pse-eco
SIGNOFF_RUN_METAL_FIX ?= build/signoff/pse-metal-fix
SIGNOFF_RUN_ECO_METAL_FIX ?= build/signoff/pse-eco-metal-fix
ECO_VIEWS := $(ECO_DIR)/views/handoff
ECO_VIEWS_STAGE := $(ECO_DIR)/views/stage
ECO_VIEWS_LOGS := $(ECO_DIR)/views/logs
ECO_VIEWS_STAMP := $(ECO_DIR)/views/handoff.stamp

# Modes and corners of the reports: every one of sign-off's in the summaries, setup and hold
# corners for the port groups and the ECO pins, and all three for the clocks
report_modes := func shift
report_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
port_corners := slow_1p08V_125C fast_1p32V_m40C
clock_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: reports reports-base reports-eco reports-metal-fix reports-eco-metal-fix reports-bad pin-tables pin-tables-bad views-eco views-check views-check-bad \
  views-compare views-compare-bad

reports-base reports-eco reports-metal-fix reports-eco-metal-fix reports-bad views-eco $(ECO_VIEWS_STAMP): TOOL_THREADS = $(HANDOFF_THREADS)

# SRAM views for the report sessions, with the load limit that the flow's copies carry
report_srams := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
  $(REPORTS_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_$(corner).lib)
$(REPORTS_VIEWS)/%.lib: $(KIT_DIR)/lib/%.lib
	@mkdir -p $(@D)
	@sed -e '$(sram_limit)' $< > $@

# One report session in the router's shell:
# $(call report_session,SCRIPT,LOG,RUN,MODE,CORNER,SDC,OTHER SETTINGS)
report_session = $(call logged,$(2),REPORT_RUN=$(3) REPORT_MODE=$(4) REPORT_CORNER=$(5) REPORT_SDC=$(6) \
  REPORT_SRAM=$(REPORTS_VIEWS) KIT_DIR=$(KIT_DIR) $(7) $(call layout_script,scripts/$(1)))

# Copy a script's result lines from its log, and fail on fewer than expected: $(call report_lines,SCRIPT,LOG,LEAST,FILE)
report_lines = found=$$(grep -c "^$(1): " $(2)); \
  test $$found -ge $(3) || { echo "reports: FAIL, $(2) holds $$found result lines of $(1), fewer than $(3)"; exit 1; }; \
  grep -h "^$(1): " $(2) | sed -e 's/^$(1): /  /' >> $(4)

# Reports of one revision: $(call revision_reports,REVISION,RUN,SDC PREFIX,FINAL DATABASE)
define revision_reports
	@echo "reports: $(1) revision from the sign-off run in $(2)"
	@test -d $(2) || { echo "reports: FAIL, no sign-off run in $(2)"; exit 1; }
	@rm -rf $(REPORTS_DIR)/$(1) && mkdir -p $(REPORTS_DIR)/$(1)/logs
	@tclsh scripts/signoff_summary.tcl timing $(2) $(REPORTS_DIR)/$(1)/timing.txt
	@for mode in $(report_modes); do for corner in $(report_corners); do \
	  grep -q "^Mode $$mode, corner $$corner$$" $(REPORTS_DIR)/$(1)/timing.txt || \
	    { echo "reports: FAIL, the sign-off run in $(2) has no timing of $$mode at $$corner"; exit 1; }; \
	done; done
	@printf '%s\n' "" "Port groups, timed again in the router's shell on the run's layout and parasitics" \
	  "Output ports count from the clock arrival at a reference register. The router takes that arrival early" \
	  "for setup and late for hold, less the common clock path, and the sign-off's timer the other way round," \
	  "so output figures here are lower than the sign-off items above." >> $(REPORTS_DIR)/$(1)/timing.txt
	@for mode in $(report_modes); do for corner in $(port_corners); do \
	  log=$(REPORTS_DIR)/$(1)/logs/port_groups_$${mode}_$$corner.log; \
	  echo "reports: port groups of $(1), $$mode at $$corner"; \
	  $(call report_session,port_groups.tcl,$$log,$(2),$$mode,$$corner,$(3)$$mode.sdc); \
	  $(call report_lines,port_groups.tcl,$$log,3,$(REPORTS_DIR)/$(1)/timing.txt); \
	done; done
	@tclsh scripts/signoff_summary.tcl ir $(2) signoff/pse.feeds.toml $(REPORTS_DIR)/$(1)/ir.txt
	@printf '%s\n' "Clock insertion delay and skew of $(1), functional mode, from the clock port to every register" \
	  "and macro clock pin, each at the midpoint of its early and late arrival" > $(REPORTS_DIR)/$(1)/clocks.txt
	@for corner in $(clock_corners); do \
	  log=$(REPORTS_DIR)/$(1)/logs/clocks_$$corner.log; \
	  echo "reports: clocks of $(1) at $$corner"; \
	  $(call report_session,clock_report.tcl,$$log,$(2),func,$$corner,$(3)func.sdc); \
	  $(call report_lines,clock_report.tcl,$$log,1,$(REPORTS_DIR)/$(1)/clocks.txt); \
	done
	@echo "reports: clock network power of $(1)"
	@$(call logged,$(REPORTS_DIR)/$(1)/logs/clock_power.log,REPORT_DB=$(4) REPORT_RUN=$(2) $(call layout_script,scripts/clock_power.tcl))
	@grep -h "^clock_power.tcl: " $(REPORTS_DIR)/$(1)/logs/clock_power.log | sed -e 's/^clock_power.tcl: /  $(1): /' >> $(REPORTS_DIR)/$(1)/clocks.txt
endef

reports: reports-base reports-eco reports-metal-fix reports-eco-metal-fix
	@ls $(REPORTS_DIR)/base $(REPORTS_DIR)/eco $(REPORTS_DIR)/metal_fix $(REPORTS_DIR)/eco_metal_fix

# The metal-fix revisions keep their revision's pins and clock tree, and their reports are made alike
reports-metal-fix: $(report_srams)
	$(call revision_reports,metal_fix,$(SIGNOFF_RUN_METAL_FIX),constraints/pse_,$(METAL_FIX_RESULTS)/6_final.odb)

reports-eco-metal-fix: $(report_srams)
	$(call revision_reports,eco_metal_fix,$(SIGNOFF_RUN_ECO_METAL_FIX),eco/pse_eco_,$(ECO_METAL_FIX_RESULTS)/6_final.odb)

reports-base: $(report_srams)
	$(call revision_reports,base,$(SIGNOFF_RUN_BASE),constraints/pse_,$(FLOW_RESULTS)/6_final.odb)

# The ECO revision adds the wires of its moved report pins
reports-eco: $(report_srams)
	$(call revision_reports,eco,$(SIGNOFF_RUN_ECO),eco/pse_eco_,$(ECO_RESULTS)/6_final.odb)
	@for corner in $(port_corners); do \
	  log=$(REPORTS_DIR)/eco/logs/port_wires_$$corner.log; \
	  echo "reports: report pin wires of eco at $$corner"; \
	  table=$(REPORTS_DIR)/eco/port_wires_$$corner.txt; \
	  $(call report_session,port_wires.tcl,$$log,$(SIGNOFF_RUN_ECO),func,$$corner,eco/pse_eco_func.sdc,REPORT_TABLE=$$table); \
	  grep -h "^port_wires.tcl: " $$log; \
	  test -s $$table || { echo "reports: FAIL, no pin wire table at $$corner"; exit 1; }; \
	done

# Every report script on a damaged run, where each must fail: the three sessions without parasitics,
# the port groups with the other revision's parasitics, the timing summary on a cut report and the
# IR summary without one rail's log
bad_runs := $(REPORTS_DIR)/bad
reports-bad: $(report_srams)
	@rm -rf $(bad_runs) && mkdir -p $(bad_runs)/no_spef $(bad_runs)/other_spef $(bad_runs)/no_log/ir \
	  $(bad_runs)/cut_report/timing/func/slow_1p08V_125C
	@ln -s $(abspath $(SIGNOFF_RUN_ECO))/layout $(bad_runs)/no_spef/layout
	@ln -s $(abspath $(SIGNOFF_RUN_ECO))/layout $(bad_runs)/other_spef/layout
	@ln -s $(abspath $(SIGNOFF_RUN_BASE))/parasitics $(bad_runs)/other_spef/parasitics
	@for run in no_log cut_report; do \
	  for file in report.json layout; do ln -s $(abspath $(SIGNOFF_RUN_ECO))/$$file $(bad_runs)/$$run/$$file; done; \
	done
	@for file in VDD.log VDD.tcl VSS.tcl; do ln -s $(abspath $(SIGNOFF_RUN_ECO))/ir/$$file $(bad_runs)/no_log/ir/$$file; done
	@head -n 40 $(SIGNOFF_RUN_ECO)/timing/func/slow_1p08V_125C/setup.rpt > $(bad_runs)/cut_report/timing/func/slow_1p08V_125C/setup.rpt
	@for case in clock_report.tcl:no_spef port_groups.tcl:no_spef port_wires.tcl:no_spef port_groups.tcl:other_spef; do \
	  script=$${case%:*}; run=$${case#*:}; log=$(bad_runs)/$${script%.tcl}_$$run.log; \
	  if REPORT_RUN=$(bad_runs)/$$run REPORT_MODE=func REPORT_CORNER=slow_1p08V_125C REPORT_SDC=eco/pse_eco_func.sdc \
	      REPORT_SRAM=$(REPORTS_VIEWS) REPORT_TABLE=$(bad_runs)/port_wires.txt KIT_DIR=$(KIT_DIR) \
	      $(call layout_script,scripts/$$script) > $$log 2>&1; then \
	    echo "reports-bad: FAIL, $$script passed on the $$run run"; exit 1; \
	  fi; \
	  echo "reports-bad: $$script on $$run: $$(grep -h -m1 '^Error' $$log)"; \
	done
	@for log in clock_report_no_spef port_groups_no_spef port_wires_no_spef; do \
	  grep -q "no slow_1p08V_125C.spef" $(bad_runs)/$$log.log || \
	    { echo "reports-bad: FAIL, $$log did not stop at the missing SPEF"; exit 1; }; \
	done
	@grep -q "drivers unannotated" $(bad_runs)/port_groups_other_spef.log || \
	  { echo "reports-bad: FAIL, the port groups took the other revision's SPEF"; exit 1; }
	@for case in "timing cut_report:has no slack" "ir no_log:no VSS.log"; do \
	  kind=$${case%% *}; rest=$${case#* }; run=$${rest%%:*}; message=$${rest#*:}; \
	  if tclsh scripts/signoff_summary.tcl $$kind $(bad_runs)/$$run $$([ $$kind = ir ] && echo signoff/pse.feeds.toml) \
	      $(bad_runs)/$$kind.txt 2> $(bad_runs)/$${kind}_summary.log; then \
	    echo "reports-bad: FAIL, the $$kind summary passed on the $$run run"; exit 1; \
	  fi; \
	  grep -q "$$message" $(bad_runs)/$${kind}_summary.log || \
	    { echo "reports-bad: FAIL, the $$kind summary did not say '$$message'"; exit 1; }; \
	  echo "reports-bad: $$kind summary on $$run: $$(cat $(bad_runs)/$${kind}_summary.log)"; \
	done
	@echo "reports-bad: PASS, every damaged run was refused, as it must be"

# Pin tables of both revisions
pin-tables: final eco
	tclsh scripts/pin_table.tcl $(FINAL_DEF) doc/pins_base.rst "Pins of the base revision"
	tclsh scripts/pin_table.tcl $(ECO_DEF) doc/pins_eco.rst "Pins of the ECO revision"

# The same on a DEF with one pin moved off its edge and on one with a damaged line, which must fail
pin-tables-bad:
	@test -f $(FINAL_DEF) || { echo "pin-tables-bad: FAIL, no DEF at $(FINAL_DEF)"; exit 1; }
	@rm -rf $(REPORTS_DIR)/bad_pins && mkdir -p $(REPORTS_DIR)/bad_pins
	@sed -e '/^    - fill_data\[5\] /,/FIXED/ s/FIXED ( 360 /FIXED ( 50000 /' $(FINAL_DEF) > $(REPORTS_DIR)/bad_pins/off_edge.def
	@sed -e '0,/^        + LAYER Metal2 ( -100 -360 ) ( 100 360 )$$/ s//        + LAYER Metal2 ( -100 -360 ) ( 100 360/' \
	  $(FINAL_DEF) > $(REPORTS_DIR)/bad_pins/bad_line.def
	@for case in off_edge bad_line; do \
	  if cmp -s $(FINAL_DEF) $(REPORTS_DIR)/bad_pins/$$case.def; then \
	    echo "pin-tables-bad: FAIL, the $$case damage changed nothing"; exit 1; \
	  fi; \
	  if tclsh scripts/pin_table.tcl $(REPORTS_DIR)/bad_pins/$$case.def $(REPORTS_DIR)/bad_pins/$$case.rst "Damaged pins" \
	      2> $(REPORTS_DIR)/bad_pins/$$case.log; then \
	    echo "pin-tables-bad: FAIL, the table was written from the $$case DEF"; exit 1; \
	  fi; \
	  echo "pin-tables-bad: $$case: $$(cat $(REPORTS_DIR)/bad_pins/$$case.log)"; \
	done
	@grep -q "fill_data\[5\].*touches no edge" $(REPORTS_DIR)/bad_pins/off_edge.log || \
	  { echo "pin-tables-bad: FAIL, the pin off its edge was not named"; exit 1; }
	@grep -q "cannot parse" $(REPORTS_DIR)/bad_pins/bad_line.log || \
	  { echo "pin-tables-bad: FAIL, the damaged line was not reported"; exit 1; }
	@echo "pin-tables-bad: PASS, both damaged DEFs were refused, as they must be"

# Hand-off views of the ECO revision, named by revision, each timing view in a session of its own.
# The ECO constraints source the base ones by a path in this tree, so their hand-off copies carry the
# base lines in place of that source line, with the reference pins of the ECO layout at each corner.
eco_views_key := $(call content_key,$(eco_key) $(EXTRACTION_GAP),flow/views.tcl flow/signoff_parasitics.tcl flow/handoff.mk scripts/views_constraints.tcl eco/pse_eco_func.sdc eco/pse_eco_shift.sdc constraints/pse_func.sdc constraints/pse_shift.sdc)

views-eco: $(ECO_VIEWS_STAMP)

$(ECO_VIEWS_STAMP): $(if $(filter $(eco_views_key),$(file <$(ECO_VIEWS_STAMP))),,flow-force) | $(ECO_STAMPS)/eco
	@echo "hand-off views of the ECO revision into $(ECO_VIEWS)"
	@rm -rf $(ECO_VIEWS) $(ECO_VIEWS_STAGE) $(ECO_VIEWS_LOGS) && mkdir -p $(ECO_VIEWS) $(ECO_VIEWS_STAGE) $(ECO_VIEWS_LOGS)
	@for corner in slow fast; do \
	  for mode in func shift; do \
	    $(call logged,$(ECO_VIEWS_LOGS)/constraints_$${mode}_$$corner.log,VIEWS_CORNER=$$corner VIEWS_DB=$(ECO_RESULTS)/6_final.odb \
	      VIEWS_CONSTRAINTS=eco/pse_eco_$$mode.sdc VIEWS_RESOLVED=$(abspath $(ECO_VIEWS))/pse_eco_$${mode}_$$corner.sdc \
	      KIT_DIR=$(KIT_DIR) VIEWS_SRAM=$(ECO_WORK)/views VIEWS_WORK=$(ECO_WORK)/views/extraction_$$corner \
	      VIEWS_EXTRACTION_GAP=$(EXTRACTION_GAP) $(call layout_script,scripts/views_constraints.tcl)); \
	    grep -h "views_constraints.tcl: .* is -clock\|views_constraints.tcl: wrote" $(ECO_VIEWS_LOGS)/constraints_$${mode}_$$corner.log; \
	  done; \
	  $(call logged,$(ECO_VIEWS_LOGS)/constraints_views_$$corner.log,VIEWS_CORNER=$$corner VIEWS_DB=$(ECO_RESULTS)/6_final.odb \
	    VIEWS_CONSTRAINTS=eco/pse_eco_func.sdc VIEWS_NO_DRIVERS=1 VIEWS_RESOLVED=$(abspath $(ECO_VIEWS))/pse_eco_views_$$corner.sdc \
	    KIT_DIR=$(KIT_DIR) VIEWS_SRAM=$(ECO_WORK)/views VIEWS_WORK=$(ECO_WORK)/views/extraction_$$corner \
	    VIEWS_EXTRACTION_GAP=$(EXTRACTION_GAP) $(call layout_script,scripts/views_constraints.tcl)); \
	  grep -h "views_constraints.tcl: .* is -clock\|views_constraints.tcl: wrote" $(ECO_VIEWS_LOGS)/constraints_views_$$corner.log; \
	  $(call logged,$(ECO_VIEWS_LOGS)/views_$$corner.log,VIEWS_CORNER=$$corner VIEWS_DB=$(ECO_RESULTS)/6_final.odb \
	    VIEWS_SDC=$(abspath $(ECO_VIEWS))/pse_eco_views_$$corner.sdc VIEWS_OUT=$(abspath $(ECO_VIEWS_STAGE)) KIT_DIR=$(KIT_DIR) \
	    VIEWS_SRAM=$(ECO_WORK)/views VIEWS_WORK=$(ECO_WORK)/views/extraction_$$corner VIEWS_EXTRACTION_GAP=$(EXTRACTION_GAP) VIEWS_LIBRARY=pse_eco \
	    $(call layout_script,flow/views.tcl)); \
	  grep -h "views.tcl: $$corner" $(ECO_VIEWS_LOGS)/views_$$corner.log; \
	  mv $(ECO_VIEWS_STAGE)/pse_$$corner.lib $(ECO_VIEWS)/pse_eco_$$corner.lib; \
	  mv $(ECO_VIEWS_STAGE)/pse_$$corner.spef $(ECO_VIEWS)/pse_eco_$$corner.spef; \
	  mv $(ECO_VIEWS_STAGE)/pse_latency_$$corner.txt $(ECO_VIEWS)/pse_eco_latency_$$corner.txt; \
	done
	@mv $(ECO_VIEWS_STAGE)/pse.lef $(ECO_VIEWS)/pse_eco.lef
	@mv $(ECO_VIEWS_STAGE)/pse.v $(ECO_VIEWS)/pse_eco.v
	@rmdir $(ECO_VIEWS_STAGE)
	@cp $(ECO_GDS) $(ECO_VIEWS)/pse_eco.gds
	@ls $(ECO_VIEWS)
	@echo $(eco_views_key) > $@

# Hand-off views of a metal-fix revision, as the ECO revision's are made:
# $(call metal_fix_views,DATABASE,GDS,SDC PREFIX,NAME,FOLDER,WORK FOLDER)
define metal_fix_views
	@echo "hand-off views of $(4) into $(5)"
	@rm -rf $(5) $(6)/views/stage $(6)/views/logs && mkdir -p $(5) $(6)/views/stage $(6)/views/logs
	@for corner in slow fast; do \
	  for mode in func shift; do \
	    $(call logged,$(6)/views/logs/constraints_$${mode}_$$corner.log,VIEWS_CORNER=$$corner VIEWS_DB=$(1) \
	      VIEWS_CONSTRAINTS=$(3)$$mode.sdc VIEWS_RESOLVED=$(abspath $(5))/$(4)_$${mode}_$$corner.sdc \
	      KIT_DIR=$(KIT_DIR) VIEWS_SRAM=$(abspath $(6))/views VIEWS_WORK=$(abspath $(6))/views/extraction_$$corner \
	      VIEWS_EXTRACTION_GAP=$(EXTRACTION_GAP) $(call layout_script,scripts/views_constraints.tcl)); \
	  done; \
	  $(call logged,$(6)/views/logs/constraints_views_$$corner.log,VIEWS_CORNER=$$corner VIEWS_DB=$(1) \
	    VIEWS_CONSTRAINTS=$(3)func.sdc VIEWS_NO_DRIVERS=1 VIEWS_RESOLVED=$(abspath $(5))/$(4)_views_$$corner.sdc \
	    KIT_DIR=$(KIT_DIR) VIEWS_SRAM=$(abspath $(6))/views VIEWS_WORK=$(abspath $(6))/views/extraction_$$corner \
	    VIEWS_EXTRACTION_GAP=$(EXTRACTION_GAP) $(call layout_script,scripts/views_constraints.tcl)); \
	  $(call logged,$(6)/views/logs/views_$$corner.log,VIEWS_CORNER=$$corner VIEWS_DB=$(1) \
	    VIEWS_SDC=$(abspath $(5))/$(4)_views_$$corner.sdc VIEWS_OUT=$(abspath $(6))/views/stage KIT_DIR=$(KIT_DIR) \
	    VIEWS_SRAM=$(abspath $(6))/views VIEWS_WORK=$(abspath $(6))/views/extraction_$$corner VIEWS_EXTRACTION_GAP=$(EXTRACTION_GAP) VIEWS_LIBRARY=$(4) \
	    $(call layout_script,flow/views.tcl)); \
	  grep -h "views.tcl: $$corner" $(6)/views/logs/views_$$corner.log; \
	  mv $(6)/views/stage/pse_$$corner.lib $(5)/$(4)_$$corner.lib; \
	  mv $(6)/views/stage/pse_$$corner.spef $(5)/$(4)_$$corner.spef; \
	  mv $(6)/views/stage/pse_latency_$$corner.txt $(5)/$(4)_latency_$$corner.txt; \
	done
	@mv $(6)/views/stage/pse.lef $(5)/$(4).lef
	@mv $(6)/views/stage/pse.v $(5)/$(4).v
	@cp $(2) $(5)/$(4).gds
	@ls $(5)
endef

METAL_FIX_VIEWS := $(METAL_FIX_DIR)/views/handoff
ECO_METAL_FIX_VIEWS := $(ECO_METAL_FIX_DIR)/views/handoff
.PHONY: views-metal-fix views-eco-metal-fix
views-metal-fix views-eco-metal-fix: TOOL_THREADS = $(HANDOFF_THREADS)

# The metal fix's round stamps only a clean layout, so the views take the written one as it stands
views-metal-fix:
	@test -f $(METAL_FIX_RESULTS)/6_final.odb || { echo "views-metal-fix: FAIL, no layout at $(METAL_FIX_RESULTS)"; exit 1; }
	$(call metal_fix_views,$(METAL_FIX_RESULTS)/6_final.odb,$(METAL_FIX_RESULTS)/6_final.gds,constraints/pse_,pse_metal_fix,$(METAL_FIX_VIEWS),$(METAL_FIX_DIR))

views-eco-metal-fix:
	@test -f $(ECO_METAL_FIX_RESULTS)/6_final.odb || { echo "views-eco-metal-fix: FAIL, no layout at $(ECO_METAL_FIX_RESULTS)"; exit 1; }
	$(call metal_fix_views,$(ECO_METAL_FIX_RESULTS)/6_final.odb,$(ECO_METAL_FIX_RESULTS)/6_final.gds,eco/pse_eco_,pse_eco_metal_fix,$(ECO_METAL_FIX_VIEWS),$(ECO_METAL_FIX_DIR))

# One read-back of hand-off constraints in a plain timing session:
# $(call constraints_readback,LOG,FOLDER,PREFIX,SRAM FOLDER,CORNER,SDC,ROLE,FIGURES,DRIVING CELLS)
constraints_readback = $(call logged,$(1),KIT_DIR=$(KIT_DIR) VIEWS_FOLDER=$(2) VIEWS_PREFIX=$(3) VIEWS_SRAM=$(4) \
  VIEWS_CORNER=$(5) VIEWS_SDC=$(6) VIEWS_ROLE=$(7) VIEWS_SLACK=$(8) VIEWS_DRIVING_CELLS=$(9) \
  $(call layout_script,scripts/views_constraints_readback.tcl))
CONSTRAINTS_CHECKS := $(REPORTS_DIR)/views_constraints

# Read each revision's abstract and timing models back, as the top will, and compare their pins. Then
# read every hand-off SDC in a plain timing session on the views' netlist and SPEF of its corner, and
# hold its slacks to those that the full constraints give on the same netlist and SPEF. The views'
# SDC is held to the functional constraints read without their driving cells.
views-check: views views-eco views-metal-fix views-eco-metal-fix
	@mkdir -p $(CONSTRAINTS_CHECKS)
	@for case in base:$(FLOW_DIR)/views/handoff:pse:constraints/pse_:$(FLOW_DIR)/views \
	    eco:$(ECO_VIEWS):pse_eco:eco/pse_eco_:$(ECO_DIR)/views \
	    metal_fix:$(METAL_FIX_VIEWS):pse_metal_fix:constraints/pse_:$(METAL_FIX_DIR)/views \
	    eco_metal_fix:$(ECO_METAL_FIX_VIEWS):pse_eco_metal_fix:eco/pse_eco_:$(ECO_METAL_FIX_DIR)/views; do \
	  revision=$${case%%:*}; rest=$${case#*:}; folder=$${rest%%:*}; rest=$${rest#*:}; prefix=$${rest%%:*}; \
	  rest=$${rest#*:}; source=$${rest%%:*}; sram=$${rest#*:}; \
	  $(call logged,$(REPORTS_DIR)/views_$$revision.log,KIT_DIR=$(KIT_DIR) VIEWS_FOLDER=$$folder VIEWS_PREFIX=$$prefix \
	    $(call layout_script,scripts/views_readback.tcl)); \
	  grep -h "views_readback.tcl:" $(REPORTS_DIR)/views_$$revision.log; \
	  for corner in slow fast; do for mode in func shift views; do \
	    full=$$source$$mode.sdc; drivers=1; \
	    if [ $$mode = views ]; then full=$${source}func.sdc; drivers=0; fi; \
	    log=$(CONSTRAINTS_CHECKS)/$${revision}_$${mode}_$$corner; \
	    rm -f $$log.figures; \
	    $(call constraints_readback,$$log.full.log,$$folder,$$prefix,$$sram,$$corner,$$full,full,$$log.figures,$$drivers); \
	    $(call constraints_readback,$$log.log,$$folder,$$prefix,$$sram,$$corner,$$folder/$${prefix}_$${mode}_$$corner.sdc,handoff,$$log.figures,1); \
	    grep -h "views_constraints_readback.tcl: .* on its own" $$log.log; \
	  done; done; \
	done
	@echo "views-check: PASS, every revision's views and constraints read back"

# The same on a copy of the base views whose abstract lost one pin, and on hand-off constraints with a
# reference pin that the netlist lacks, with another register as reference, with a misspelt command or
# with the sign-off command's source line, which must all fail
BAD_VIEWS := $(REPORTS_DIR)/bad_views
views-check-bad: views
	@rm -rf $(BAD_VIEWS) && mkdir -p $(BAD_VIEWS)
	@cp $(FLOW_DIR)/views/handoff/pse_slow.lib $(FLOW_DIR)/views/handoff/pse_fast.lib $(BAD_VIEWS)/
	@sed -e '/^  PIN fill_valid$$/,/^  END fill_valid$$/d' $(FLOW_DIR)/views/handoff/pse.lef > $(BAD_VIEWS)/pse.lef
	@if cmp -s $(FLOW_DIR)/views/handoff/pse.lef $(BAD_VIEWS)/pse.lef; then \
	  echo "views-check-bad: FAIL, the damage changed nothing"; exit 1; fi
	@if KIT_DIR=$(KIT_DIR) VIEWS_FOLDER=$(BAD_VIEWS) VIEWS_PREFIX=pse \
	    $(call layout_script,scripts/views_readback.tcl) > $(BAD_VIEWS)/readback.log 2>&1; then \
	  echo "views-check-bad: FAIL, the views passed with a pin missing from the abstract"; exit 1; fi
	@grep -h "views_readback.tcl: FAIL" $(BAD_VIEWS)/readback.log
	@handoff=$(FLOW_DIR)/views/handoff/pse_func_slow.sdc; \
	test -f $$handoff || { echo "views-check-bad: FAIL, no hand-off constraints at $$handoff"; exit 1; }; \
	for case in missing_pin other_register misspelt_command sourced; do \
	  tclsh tests/cases/constraints_damage.tcl $$case $$handoff $(BAD_VIEWS)/$$case.sdc || exit 1; \
	  if cmp -s $$handoff $(BAD_VIEWS)/$$case.sdc; then echo "views-check-bad: FAIL, the $$case damage changed nothing"; exit 1; fi; \
	done; \
	$(call constraints_readback,$(BAD_VIEWS)/full.log,$(FLOW_DIR)/views/handoff,pse,$(FLOW_DIR)/views,slow,constraints/pse_func.sdc,full,$(BAD_VIEWS)/full.figures,1); \
	for case in "missing_pin:names the reference pin u_missing_register/CLK" "other_register:ps apart" \
	    "misspelt_command:stops at an error" "sourced:sources another file"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if KIT_DIR=$(KIT_DIR) VIEWS_FOLDER=$(FLOW_DIR)/views/handoff VIEWS_PREFIX=pse VIEWS_SRAM=$(FLOW_DIR)/views VIEWS_CORNER=slow \
	      VIEWS_SDC=$(BAD_VIEWS)/$$name.sdc VIEWS_ROLE=handoff VIEWS_SLACK=$(BAD_VIEWS)/full.figures VIEWS_DRIVING_CELLS=1 \
	      $(call layout_script,scripts/views_constraints_readback.tcl) > $(BAD_VIEWS)/$$name.log 2>&1; then \
	    echo "views-check-bad: FAIL, the constraints with $$name damage read back"; exit 1; \
	  fi; \
	  grep -q "views_constraints_readback.tcl: FAIL.*$$message" $(BAD_VIEWS)/$$name.log || \
	    { echo "views-check-bad: FAIL, the $$name constraints were not refused for '$$message'"; tail -5 $(BAD_VIEWS)/$$name.log; exit 1; }; \
	  grep -h "views_constraints_readback.tcl: FAIL" $(BAD_VIEWS)/$$name.log; \
	done
	@echo "views-check-bad: PASS, the damaged views and constraints were refused, as they must be"

# Time each revision's Liberty views in a small top and compare its port groups with sign-off's.
# Each entry is NAME:VIEWS FOLDER:PREFIX:SIGN-OFF RUN, so later revisions add an entry.
COMPARE_THREADS ?= 2
COMPARE_DIR := $(REPORTS_DIR)/views_compare
COMPARE_REVISIONS ?= base:$(FLOW_DIR)/views/handoff:pse:$(SIGNOFF_RUN_BASE) eco:$(ECO_VIEWS):pse_eco:$(SIGNOFF_RUN_ECO) \
  metal_fix:$(METAL_FIX_VIEWS):pse_metal_fix:$(SIGNOFF_RUN_METAL_FIX) eco_metal_fix:$(ECO_METAL_FIX_VIEWS):pse_eco_metal_fix:$(SIGNOFF_RUN_ECO_METAL_FIX)
COMPARE_CAUSES ?= scripts/views_compare.causes

# One comparison: $(call views_compare,LOG,VIEWS FOLDER,PREFIX,SIGN-OFF RUN,MODE,CORNER,WORK FOLDER)
views_compare = KIT_DIR=$(KIT_DIR) COMPARE_VIEWS=$(2) COMPARE_PREFIX=$(3) COMPARE_RUN=$(4) COMPARE_MODE=$(5) COMPARE_CORNER=$(6) \
  COMPARE_WORK=$(7) COMPARE_CAUSES=$(COMPARE_CAUSES) $(call layout_script,scripts/views_compare.tcl) > $(1) 2>&1

views-compare views-compare-bad: TOOL_THREADS = $(COMPARE_THREADS)

views-compare:
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	@for case in $(COMPARE_REVISIONS); do \
	  revision=$${case%%:*}; rest=$${case#*:}; folder=$${rest%%:*}; rest=$${rest#*:}; prefix=$${rest%%:*}; run=$${rest#*:}; \
	  for mode in func shift; do for corner in slow fast; do \
	    log=$(COMPARE_DIR)/$${revision}_$${mode}_$$corner.log; \
	    echo "views-compare: $$revision views against $$run in $$mode at $$corner"; \
	    $(call views_compare,$$log,$$folder,$$prefix,$$run,$$mode,$$corner,$(COMPARE_DIR)/$${revision}_$${mode}_$$corner) || \
	      { grep -h "views_compare.tcl: FAIL\|^Error" $$log; exit 1; }; \
	    grep -h "views_compare.tcl: .* ps\|hidden" $$log | sed -e 's/^views_compare.tcl: /  /'; \
	  done; done; \
	done
	@echo "views-compare: PASS, every port group of every revision is within 50 ps of sign-off in both modes at both corners"

# The same without the fast view, without the latencies, with a damaged line in sign-off's table,
# and with one sign-off slack moved by 0.3 ns, which must all fail
COMPARE_BAD := $(REPORTS_DIR)/bad_compare
compare_table := timing/func/slow_1p08V_125C/sta.tsv
views-compare-bad:
	@rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)/no_view $(COMPARE_BAD)/no_latency $(COMPARE_BAD)/bad_line/timing/func/slow_1p08V_125C \
	  $(COMPARE_BAD)/moved_slack/timing/func/slow_1p08V_125C
	@test -f $(SIGNOFF_RUN_BASE)/$(compare_table) || { echo "views-compare-bad: FAIL, no sign-off table in $(SIGNOFF_RUN_BASE)"; exit 1; }
	@ln -s $(abspath $(FLOW_DIR))/views/handoff/pse_slow.lib $(COMPARE_BAD)/no_view/pse_slow.lib
	@ln -s $(abspath $(FLOW_DIR))/views/handoff/pse_slow.lib $(COMPARE_BAD)/no_latency/pse_slow.lib
	@sed -e '0,/^slack\t/ s/^slack\t\(.*\)$$/slack \1/' $(SIGNOFF_RUN_BASE)/$(compare_table) > $(COMPARE_BAD)/bad_line/$(compare_table)
	@awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$3 == "output setup" && $$6 == "fill_ready" { $$5 = sprintf("%.6f", $$5 - 0.3) } { print }' \
	  $(SIGNOFF_RUN_BASE)/$(compare_table) > $(COMPARE_BAD)/moved_slack/$(compare_table)
	@for run in bad_line moved_slack; do \
	  if cmp -s $(SIGNOFF_RUN_BASE)/$(compare_table) $(COMPARE_BAD)/$$run/$(compare_table); then \
	    echo "views-compare-bad: FAIL, the $$run damage changed nothing"; exit 1; fi; \
	done
	@for case in "no_view:$(COMPARE_BAD)/no_view:$(SIGNOFF_RUN_BASE):fast:no pse_fast.lib" \
	    "no_latency:$(COMPARE_BAD)/no_latency:$(SIGNOFF_RUN_BASE):slow:no pse_latency_slow.txt" \
	    "bad_line:$(FLOW_DIR)/views/handoff:$(COMPARE_BAD)/bad_line:slow:cannot be parsed" \
	    "moved_slack:$(FLOW_DIR)/views/handoff:$(COMPARE_BAD)/moved_slack:slow:fill_ready_out setup.*ps off"; do \
	  name=$${case%%:*}; rest=$${case#*:}; folder=$${rest%%:*}; rest=$${rest#*:}; run=$${rest%%:*}; rest=$${rest#*:}; \
	  corner=$${rest%%:*}; message=$${rest#*:}; log=$(COMPARE_BAD)/$$name.log; \
	  if $(call views_compare,$$log,$$folder,pse,$$run,func,$$corner,$(COMPARE_BAD)/$${name}_work); then \
	    echo "views-compare-bad: FAIL, the comparison passed with $$name"; exit 1; fi; \
	  grep -q "views_compare.tcl: FAIL.*$$message" $$log || \
	    { echo "views-compare-bad: FAIL, $$name was not refused for '$$message'"; tail -5 $$log; exit 1; }; \
	  echo "views-compare-bad: $$name: $$(grep -h -m1 'views_compare.tcl: FAIL' $$log)"; \
	done
	@echo "views-compare-bad: PASS, the missing view and latencies, the damaged table and the moved slack were refused, as they must be"

# Density of each layer on the block alone by the kit's density rules, for the top's fill step
# (doc/integration.rst, Fill and density). The block carries no fill, so it can't meet them alone, and
# the table is a report, not a check. The target fails where the rules don't run or leave a layer out.
DENSITY_DIR := $(REPORTS_DIR)/density
DENSITY_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
DENSITY_THREADS ?= 4
.PHONY: density-report
density_table = for layer in $(DENSITY_LAYERS); do \
	  line=$$(grep -h -m1 " $$layer *Density % = " $(1)) || { echo "density-report: FAIL, no density of $$layer in $(1)"; exit 1; }; \
	  printf '%s\t%s\n' $$layer "$$(echo "$$line" | sed -e 's/.*Density % = *//')"; \
	done
density-report: final
	@test -n "$(PYTHON_EXE)" || { echo "density-report: FAIL, PYTHON_EXE names no Python with the klayout module"; exit 1; }
	@test -f $(DENSITY_RULES) || { echo "density-report: FAIL, no $(DENSITY_RULES)"; exit 1; }
	@rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	@echo "density-report: the kit's density rules on $(FINAL_GDS), log in $(DENSITY_DIR)/density.log"
	@$(PYTHON_EXE) $(DENSITY_RULES) --path=$(abspath $(FINAL_GDS)) --topcell=pse --density_only \
	  --density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(DENSITY_DIR))/run > $(DENSITY_DIR)/density.log 2>&1 || true
	@{ echo "# Layer density on the block alone, by the kit's density rules (make density-report)"; \
	  $(call density_table,$(DENSITY_DIR)/run/*_density.log); } > $(DENSITY_DIR)/density.txt
	@cat $(DENSITY_DIR)/density.txt
	@grep -h "Violated rules are" $(DENSITY_DIR)/density.log | sed -e 's/.*| ERROR *| /density-report: /'
