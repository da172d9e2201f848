# Clock tree checks of the final layout

CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_RUN ?= $(SIGNOFF_RUN_BASE)
CLOCK_SDC_PREFIX ?= constraints/pse_
CLOCK_OFFSETS ?= $(FLOW_DIR)/closure/clock_offsets.txt
CLOCK_THREADS ?= 4

# Bounds from the tree's settings, read as the flow reads them
clock_setting = $(shell sed -n 's/^export $(1) = //p' flow/config_route.mk)
CLOCK_SKEW_LIMIT := $(call clock_setting,CLOCK_SKEW_LIMIT)
CORE_CLOCK_INSERTION_LIMIT := $(call clock_setting,CORE_CLOCK_INSERTION_LIMIT)
RING_CLOCK_INSERTION_LIMIT := $(call clock_setting,RING_CLOCK_INSERTION_LIMIT)
clock_check_modes := func shift
clock_check_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
clock_bound_corner := slow_1p08V_125C

.PHONY: check-clock check-clock-bad

check-clock check-clock-bad: TOOL_THREADS = $(CLOCK_THREADS)

# One session of the clock check: $(call clock_session,LOG,MODE,CORNER,SDC,OFFSETS,OTHER SETTINGS)
clock_session = REPORT_RUN=$(CLOCK_RUN) REPORT_DEF=$(abspath $(CLOCK_DEF)) REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_SDC=$(4) \
  REPORT_SRAM=$(REPORTS_VIEWS) KIT_DIR=$(KIT_DIR) CLOCK_OFFSETS=$(5) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_INSERTION_LIMITS="core_clk $(CORE_CLOCK_INSERTION_LIMIT) ring_clk $(RING_CLOCK_INSERTION_LIMIT)" \
  CLOCK_BOUND_CORNER=$(clock_bound_corner) $(6) $(call layout_script,scripts/clock_check.tcl) > $(1) 2>&1

# Stop where the layout, the offsets, the sign-off run's parasitics or a bound is missing: $(call clock_inputs,TARGET)
clock_inputs = test -f $(CLOCK_DEF) || { echo "$(1): FAIL, no layout at $(CLOCK_DEF)"; exit 1; }; \
  test -f $(CLOCK_OFFSETS) || { echo "$(1): FAIL, no list of clock offsets at $(CLOCK_OFFSETS)"; exit 1; }; \
  for corner in $(clock_check_corners); do \
    test -f $(CLOCK_RUN)/parasitics/$$corner.spef || \
      { echo "$(1): FAIL, no $$corner parasitics in the sign-off run $(CLOCK_RUN)"; exit 1; }; \
  done; \
  for bound in "$(CLOCK_SKEW_LIMIT)" "$(CORE_CLOCK_INSERTION_LIMIT)" "$(RING_CLOCK_INSERTION_LIMIT)"; do \
    test -n "$$bound" || { echo "$(1): FAIL, a clock bound is missing from flow/config_route.mk"; exit 1; }; \
  done

# Skew, mean insertion and transition of both clocks in each mode at each corner
check-clock: $(report_srams)
	@$(call clock_inputs,check-clock)
	@rm -rf $(CHECKS_DIR)/clock && mkdir -p $(CHECKS_DIR)/clock
	@start=$$(date +%s); \
	echo "check-clock: layout $(CLOCK_DEF), parasitics of $(CLOCK_RUN), offsets in $(CLOCK_OFFSETS)"; \
	reasons=$(CHECKS_DIR)/clock/reasons.txt; : > $$reasons; \
	for mode in $(clock_check_modes); do for corner in $(clock_check_corners); do \
	  log=$(CHECKS_DIR)/clock/$${mode}_$$corner.log; \
	  echo "check-clock: $$mode at $$corner, log in $$log"; \
	  $(call clock_session,$$log,$$mode,$$corner,$(CLOCK_SDC_PREFIX)$$mode.sdc,$(CLOCK_OFFSETS)); status=$$?; \
	  grep -h "^clock_check.tcl: " $$log | grep -v "^clock_check.tcl: done" | sed -e 's/^clock_check.tcl: /  /'; \
	  grep -h "^clock_check.tcl: FAIL " $$log | sed -e 's/^clock_check.tcl: FAIL /  /' >> $$reasons; \
	  if [ $$status -ne 0 ] || ! grep -q "^clock_check.tcl: done" $$log; then \
	    echo "  $$mode $$corner: the session stopped, $$(grep -h -m1 '^Error\|error' $$log || tail -n 1 $$log)" >> $$reasons; \
	  fi; \
	done; done; \
	if [ -s $$reasons ]; then \
	  echo "check-clock: FAIL in $$(($$(date +%s) - start)) s"; cat $$reasons; exit 1; \
	fi; \
	echo "check-clock: PASS in $$(($$(date +%s) - start)) s"

# The same session on damaged inputs, each of which must fail for its own reason and not for that
# reason on the layout as it is: a delay cell ahead of one ring register's clock pin, a weak driver on
# a long clock net whose far end, a buffer's input, must then be the worst transition, a listed pin
# that the layout lacks, and constraints without the clock slew limit
CLOCK_BAD := $(CHECKS_DIR)/clock_bad
check-clock-bad: $(report_srams)
	@$(call clock_inputs,check-clock-bad)
	@rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	@start=$$(date +%s); \
	sdc=$(CLOCK_SDC_PREFIX)func.sdc; \
	cp $(CLOCK_OFFSETS) $(CLOCK_BAD)/missing_pin.txt; \
	echo "u_missing_register/CLK 0.100" >> $(CLOCK_BAD)/missing_pin.txt; \
	sed -e '/^set_max_transition .*-clock_path/d' $$sdc > $(CLOCK_BAD)/no_limit.sdc; \
	if cmp -s $$sdc $(CLOCK_BAD)/no_limit.sdc; then echo "check-clock-bad: FAIL, $$sdc has no clock slew limit to remove"; exit 1; fi; \
	echo "check-clock-bad: func at $(clock_bound_corner) as it is"; \
	$(call clock_session,$(CLOCK_BAD)/clean.log,func,$(clock_bound_corner),$$sdc,$(CLOCK_OFFSETS)) || \
	  { tail -n 5 $(CLOCK_BAD)/clean.log; echo "check-clock-bad: FAIL, the session stopped on the layout as it is"; exit 1; }; \
	for case in "delay:$$sdc:$(CLOCK_OFFSETS):ring_clk skew .* over the bound" \
	    "weak:$$sdc:$(CLOCK_OFFSETS):core_clk transition [0-9.]* ns at [^ ]*/A over the bound" \
	    "missing_pin:$$sdc:$(CLOCK_BAD)/missing_pin.txt:listed pin u_missing_register/CLK is not a" \
	    "no_limit:$(CLOCK_BAD)/no_limit.sdc:$(CLOCK_OFFSETS):has no set_max_transition -clock_path"; do \
	  name=$${case%%:*}; rest=$${case#*:}; case_sdc=$${rest%%:*}; rest=$${rest#*:}; offsets=$${rest%%:*}; reason=$${rest#*:}; \
	  log=$(CLOCK_BAD)/$$name.log; \
	  echo "check-clock-bad: func at $(clock_bound_corner) with $$name damage, log in $$log"; \
	  $(call clock_session,$$log,func,$(clock_bound_corner),$$case_sdc,$$offsets,CASE_DAMAGE=$$name \
	    CLOCK_DAMAGE=tests/cases/clock_damage.tcl) || \
	    { tail -n 5 $$log; echo "check-clock-bad: FAIL, the session stopped with $$name damage"; exit 1; }; \
	  grep -h "^clock_damage.tcl: " $$log | sed -e 's/^clock_damage.tcl: /  /'; \
	  if grep -q "^clock_check.tcl: FAIL .*$$reason" $(CLOCK_BAD)/clean.log; then \
	    echo "check-clock-bad: FAIL, the layout as it is already fails for '$$reason'"; exit 1; fi; \
	  grep -q "^clock_check.tcl: FAIL .*$$reason" $$log || \
	    { echo "check-clock-bad: FAIL, the check did not fail for '$$reason' with $$name damage"; exit 1; }; \
	  grep -h "^clock_check.tcl: FAIL .*$$reason" $$log | sed -e 's/^clock_check.tcl: /  /'; \
	done; \
	echo "check-clock-bad: PASS, the check failed on every damaged input, as it must, in $$(($$(date +%s) - start)) s"
