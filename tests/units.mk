# Unit tests of the RTL

include tools/sim.mk

UNITS_DIR ?= build/units
SATURATION_MUTANTS := saturation_stuck held_value

.PHONY: test-config-regs test-config-regs-bad

# Simulate the register unit of an RTL folder and look for its verdict: $(call config_regs_test,RTL FOLDER,LOG)
config_regs_test = ( \
  mkdir -p $(dir $(2)); \
  echo "config regs: simulation of $(1)/config_regs.sv, log in $(2)"; \
  $(call rtl_simulation,config_regs_tb,$(1)/clock_gate.sv $(1)/config_regs.sv tests/config_regs_tb.sv) > $(2) 2>&1; \
  status=$$?; \
  grep "^config regs:" $(2); \
  test $$status -eq 0 && grep -q "^config regs: PASS" $(2) )

# DROPPED held at its limit and the ID version, on the metal fix's RTL
test-config-regs: metal-fix-sources
	@start=$$(date +%s); \
	if $(call config_regs_test,$(METAL_FIX_DIR)/rtl,$(UNITS_DIR)/config_regs.log); then \
	  echo "test-config-regs: PASS in $$(($$(date +%s) - start)) s"; \
	else echo "test-config-regs: FAIL in $$(($$(date +%s) - start)) s"; exit 1; fi

# The same test on the base RTL, where DROPPED wraps and ID reads version 1, and on the metal fix with each
# mutant of its saturation. Each must fail on its own message.
test-config-regs-bad: metal-fix-sources
	@start=$$(date +%s); \
	if $(call config_regs_test,rtl,$(UNITS_DIR)/base/config_regs.log); then \
	  echo "test-config-regs-bad: FAIL, the test passed the base RTL"; exit 1; \
	fi; \
	grep -q "^config regs: DROPPED after a stop past the limit read 0000000f" $(UNITS_DIR)/base/config_regs.log || \
	  { echo "test-config-regs-bad: FAIL, the test did not see DROPPED wrap on the base RTL"; exit 1; }; \
	grep -q "^config regs: ID read 50530801" $(UNITS_DIR)/base/config_regs.log || \
	  { echo "test-config-regs-bad: FAIL, the test did not see version 1 in ID"; exit 1; }; \
	for mutant in $(SATURATION_MUTANTS); do \
	  rm -rf $(UNITS_DIR)/$$mutant && mkdir -p $(UNITS_DIR)/$$mutant && cp -r $(METAL_FIX_DIR)/rtl $(UNITS_DIR)/$$mutant/; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(UNITS_DIR)/$$mutant \
	    < tests/cases/dropped_$$mutant.patch > /dev/null || { echo "test-config-regs-bad: FAIL, $$mutant does not apply"; exit 1; }; \
	  if $(call config_regs_test,$(UNITS_DIR)/$$mutant/rtl,$(UNITS_DIR)/$$mutant/config_regs.log); then \
	    echo "test-config-regs-bad: FAIL, the test passed the mutant $$mutant"; exit 1; \
	  fi; \
	  grep -q "^config regs: DROPPED after a stop past the limit read" $(UNITS_DIR)/$$mutant/config_regs.log || \
	    { echo "test-config-regs-bad: FAIL, the test did not see DROPPED miss its limit with $$mutant"; exit 1; }; \
	done; \
	echo "test-config-regs-bad: PASS, the test failed on the base RTL and on every mutant, as it must, in $$(($$(date +%s) - start)) s"
