# State update trial

TRIAL_DIR ?= build/trial/nfa_update
TRIAL_WORK := $(abspath $(TRIAL_DIR))
TRIAL_RTL = rtl/nfa_update.sv rtl/repeat_counter.sv rtl/clock_gate.sv
TRIAL_CONFIG := $(abspath flow/trial_nfa_config.mk)
TRIAL_RESULTS := $(TRIAL_WORK)/results/ihp-sg13g2/nfa_update/base
run_trial = $(call orfs,$(TRIAL_CONFIG)) TRIAL_WORK=$(TRIAL_WORK)

.PHONY: trial-nfa

# Synthesize, place and build the clock tree, then time the recurrence at the slow corner
trial-nfa:
	@mkdir -p $(TRIAL_DIR)/logs
	@echo "trial-nfa: synthesis"
	@$(call logged,$(TRIAL_DIR)/logs/synth.log,$(call synthesize,nfa_update,flow/trial_nfa.sdc,$(TRIAL_DIR)/synth,$(TRIAL_RTL),$(SYNTH_PARAMETERS)))
	@$(call synthesis_summary,$(TRIAL_DIR)/logs/synth.log)
	@echo "trial-nfa: floorplan, placement and clock tree"
	@$(call logged,$(TRIAL_DIR)/logs/layout.log,$(run_trial) do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place do-cts)
	@echo "trial-nfa: timing at the slow corner"
	@$(call logged,$(TRIAL_DIR)/logs/timing.log,TRIAL_DB=$(TRIAL_RESULTS)/4_cts.odb TRIAL_SDC=$(abspath flow/trial_nfa.sdc) \
	  KIT_DIR=$(KIT_DIR) TRIAL_REPORT=$(TRIAL_WORK)/timing.txt $(call layout_script,flow/trial_timing.tcl))
	@cat $(TRIAL_WORK)/timing.txt
