# Gate-level checks of the final netlist

include tools/sim.mk

CHECKS_DIR ?= build/checks
FINAL_NETLIST ?= $(or $(FLOW_RESULTS),$(abspath build/flow/results/ihp-sg13g2/pse/base))/6_final.v
LOOSE_REGISTER ?= u_fill_writer.fill_open

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

# Stop at a missing netlist: $(call need_netlist,NETLIST,TARGET)
need_netlist = test -f $(1) || { echo "$(2): FAIL, no netlist at $(1)"; exit 1; }

# Count the chains, then shift 0011 and random bits through each: $(call scan_check,NETLIST,FOLDER)
scan_check = ( \
  rm -rf $(2) && mkdir -p $(2); \
  echo "check-scan: chains of $(1)"; \
  tclsh tests/scan_chains.tcl $(1) $(2)/lengths.f > $(2)/chains.log 2>&1; status=$$?; \
  cat $(2)/chains.log; \
  test $$status -eq 0 -a -s $(2)/lengths.f || exit 1; \
  echo "check-scan: shift simulation, log in $(2)/shift.log"; \
  $(call gate_simulation,scan_shift_tb,$(1) tests/scan_shift_tb.sv,$(2)/lengths.f) > $(2)/shift.log 2>&1; status=$$?; \
  cat $(2)/shift.log; \
  test $$status -eq 0 && grep -q "^scan shift: PASS" $(2)/shift.log )

# Release both resets from an unknown start and watch the outputs: $(call reset_check,NETLIST,FOLDER)
reset_check = ( \
  rm -rf $(2) && mkdir -p $(2); \
  echo "check-reset-x: four-state simulation of $(1), log in $(2)/reset.log"; \
  $(call gate_simulation,reset_x_tb,$(1) tests/reset_x_tb.sv) > $(2)/reset.log 2>&1; status=$$?; \
  cat $(2)/reset.log; \
  test $$status -eq 0 && grep -q "^reset x: PASS" $(2)/reset.log )

# Scan shift through every chain
check-scan:
	@$(call need_netlist,$(FINAL_NETLIST),$@)
	@start=$$(date +%s); \
	if $(call scan_check,$(FINAL_NETLIST),$(CHECKS_DIR)/scan); then \
	  echo "check-scan: PASS in $$(($$(date +%s) - start)) s"; \
	else echo "check-scan: FAIL in $$(($$(date +%s) - start)) s"; exit 1; fi

# The same on a chain broken at one scan data pin and on a chained flop renamed as a spare and taken
# off its chain, which the chain count must reject, and on a clock gate whose test enable is tied low,
# which only the shift can show
check-scan-bad:
	@$(call need_netlist,$(FINAL_NETLIST),$@)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@start=$$(date +%s); \
	for damage in scan_input spare_name clock_gate_enable; do \
	  tclsh tests/cases/netlist_damage.tcl $$damage $(FINAL_NETLIST) $(CHECKS_DIR)/scan_bad/$$damage.v || exit 1; \
	  if $(call scan_check,$(CHECKS_DIR)/scan_bad/$$damage.v,$(CHECKS_DIR)/scan_bad/$$damage); then \
	    echo "check-scan-bad: FAIL, the check passed the netlist with $$damage damage"; exit 1; \
	  fi; \
	done; \
	grep -q "^scan chains: FAIL" $(CHECKS_DIR)/scan_bad/scan_input/chains.log || \
	  { echo "check-scan-bad: FAIL, the chain count did not reject the broken chain"; exit 1; }; \
	grep -q "^scan chains: .* lie on no chain, first spare_c99_flop_0" $(CHECKS_DIR)/scan_bad/spare_name/chains.log || \
	  { echo "check-scan-bad: FAIL, the chain count took the renamed flop for a spare"; exit 1; }; \
	grep -q "scan shift: FAIL" $(CHECKS_DIR)/scan_bad/clock_gate_enable/shift.log || \
	  { echo "check-scan-bad: FAIL, the shift did not fail behind the tied clock gate"; exit 1; }; \
	echo "check-scan-bad: PASS, the check failed on every damaged netlist, as it must, in $$(($$(date +%s) - start)) s"

# Outputs after a reset from an unknown start
check-reset-x:
	@$(call need_netlist,$(FINAL_NETLIST),$@)
	@start=$$(date +%s); \
	if $(call reset_check,$(FINAL_NETLIST),$(CHECKS_DIR)/reset_x); then \
	  echo "check-reset-x: PASS in $$(($$(date +%s) - start)) s"; \
	else echo "check-reset-x: FAIL in $$(($$(date +%s) - start)) s"; exit 1; fi

# The same with one fill state register left without reset, which must make fill_ready unknown
check-reset-x-bad:
	@$(call need_netlist,$(FINAL_NETLIST),$@)
	@mkdir -p $(CHECKS_DIR)/reset_x_bad
	@start=$$(date +%s); \
	tclsh tests/cases/netlist_damage.tcl loose_reset $(FINAL_NETLIST) $(CHECKS_DIR)/reset_x_bad/loose_reset.v \
	  $(LOOSE_REGISTER) || exit 1; \
	if $(call reset_check,$(CHECKS_DIR)/reset_x_bad/loose_reset.v,$(CHECKS_DIR)/reset_x_bad/loose_reset); then \
	  echo "check-reset-x-bad: FAIL, the check passed a register without reset"; exit 1; \
	fi; \
	grep -q "^reset x: fill_ready unknown" $(CHECKS_DIR)/reset_x_bad/loose_reset/reset.log || \
	  { echo "check-reset-x-bad: FAIL, fill_ready was not reported unknown"; exit 1; }; \
	echo "check-reset-x-bad: PASS, the check failed on the register without reset, as it must, in $$(($$(date +%s) - start)) s"
