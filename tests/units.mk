# Unit tests of the RTL

include tools/sim.mk

UNITS_DIR ?= build/units
SATURATION_MUTANTS := saturation_stuck held_value

.PHONY: test-config-regs test-config-regs-bad test-ring-reset test-ring-reset-bad test-result-read test-result-read-bad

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

# Simulate the whole block of an RTL folder with the SRAM models under the unit test tests/TEST_tb.sv, and look
# for the verdict that it prints after its label: $(call block_test,TEST,LABEL,RTL FOLDER,LOG)
block_test = ( \
  mkdir -p $(dir $(4)); \
  echo "$(2): simulation of the block in $(3), log in $(4)"; \
  $(call rtl_simulation,$(1)_tb,$(wordlist 3,4,$(kit_models)) \
    $(addprefix $(3)/,$(notdir $(file <rtl/files.f))) tests/$(1)_tb.sv) > $(4) 2>&1; \
  status=$$?; \
  grep "$(2):" $(4); \
  test $$status -eq 0 && grep -q "^$(2): PASS" $(4) )
ring_reset_test = $(call block_test,ring_reset,ring reset,$(1),$(2))
result_read_test = $(call block_test,result_read,result read,$(1),$(2))

# Result register and the taken write after a ring reset, on the base RTL
test-ring-reset:
	@start=$$(date +%s); \
	if $(call ring_reset_test,rtl,$(UNITS_DIR)/ring_reset/ring_reset.log); then \
	  echo "test-ring-reset: PASS in $$(($$(date +%s) - start)) s"; \
	else echo "test-ring-reset: FAIL in $$(($$(date +%s) - start)) s"; exit 1; fi

# The same test on a copy of the RTL whose acknowledge synchronizer is held in the ring reset. It must
# fail on the result register.
test-ring-reset-bad:
	@start=$$(date +%s); \
	rm -rf $(UNITS_DIR)/late_ack && mkdir -p $(UNITS_DIR)/late_ack && cp -r rtl $(UNITS_DIR)/late_ack/; \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(UNITS_DIR)/late_ack \
	  < tests/cases/ring_reset_late_ack.patch > /dev/null || { echo "test-ring-reset-bad: FAIL, the patch does not apply"; exit 1; }; \
	if $(call ring_reset_test,$(UNITS_DIR)/late_ack/rtl,$(UNITS_DIR)/late_ack/ring_reset.log); then \
	  echo "test-ring-reset-bad: FAIL, the test passed the late acknowledge"; exit 1; \
	fi; \
	grep -q "ring reset: offset .* expected done with data 0 in the result register" $(UNITS_DIR)/late_ack/ring_reset.log || \
	  { echo "test-ring-reset-bad: FAIL, the test did not see the result register written after the release"; exit 1; }; \
	echo "test-ring-reset-bad: PASS, the test failed on the late acknowledge, as it must, in $$(($$(date +%s) - start)) s"

# Result read with a read or write right behind it, on the base RTL
test-result-read:
	@start=$$(date +%s); \
	if $(call result_read_test,rtl,$(UNITS_DIR)/result_read/result_read.log); then \
	  echo "test-result-read: PASS in $$(($$(date +%s) - start)) s"; \
	else echo "test-result-read: FAIL in $$(($$(date +%s) - start)) s"; exit 1; fi

# The same test on a copy of the RTL whose result read sees an access taken at the edge that sends its
# word 2. It must fail on the answer of the result read.
test-result-read-bad:
	@start=$$(date +%s); \
	rm -rf $(UNITS_DIR)/early_replace && mkdir -p $(UNITS_DIR)/early_replace && cp -r rtl $(UNITS_DIR)/early_replace/; \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(UNITS_DIR)/early_replace \
	  < tests/cases/result_read_early_replace.patch > /dev/null || { echo "test-result-read-bad: FAIL, the patch does not apply"; exit 1; }; \
	if $(call result_read_test,$(UNITS_DIR)/early_replace/rtl,$(UNITS_DIR)/early_replace/result_read.log); then \
	  echo "test-result-read-bad: FAIL, the test passed the early replacement"; exit 1; \
	fi; \
	grep -q "result read: gap .*: result read gave status .*, expected done with" $(UNITS_DIR)/early_replace/result_read.log || \
	  { echo "test-result-read-bad: FAIL, the test did not see the result read answer from the next access"; exit 1; }; \
	echo "test-result-read-bad: PASS, the test failed on the early replacement, as it must, in $$(($$(date +%s) - start)) s"
