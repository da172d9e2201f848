# Pattern search engine

SIGNOFF_CONFIG := signoff/pse.toml
JOBS ?= 8

.PHONY: all ci function signoff own-checks feeds handoff clean

all: final

include flow/flow.mk
include eco/eco.mk
include flow/handoff.mk
include eco/metal_fix/sources.mk
include eco/metal_fix/layout.mk
include tests/checks.mk
include tests/units.mk

# Testbench, coverage, lock and mutants, without a layout
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Continuous integration: the function checks of both RTL versions, the flow through placement and its own checks
ci: function metal-fix-bench test-config-regs test-config-regs-bad place early equiv check-floorplan check-floorplan-bad
	@echo "ci: passed"

# Supply feed points of the static drop, from the final DEF
feeds: final
	tclsh scripts/feed_points.tcl $(FINAL_DEF) signoff/pse.feeds.toml

# The project's own checks of the final layout and netlist
own-checks: final
	$(MAKE) check-floorplan check-floorplan-bad check-scan check-scan-bad check-reset-x check-reset-x-bad

# Whole sign-off of the routed block and of its ECO revision, then the project's own checks on both.
# Every step runs even when an earlier one fails, and the target fails at the end if any did. Each
# sign-off writes its figures to runs/signoff.csv, which the README's figures must match.
SIGNOFF_LOGS := build/signoff/logs
ECO_NETLIST = FINAL_NETLIST=$(abspath $(ECO_RESULTS))/6_final.v CHECKS_DIR=build/checks-eco
OWN_CHECKS := check-floorplan check-floorplan-bad check-scan check-scan-bad check-reset-x check-reset-x-bad
ECO_CHECKS := check-scan check-reset-x check-floorplan-eco check-floorplan-eco-bad
signoff: final eco
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for config in pse pse-eco; do \
	  echo "signoff: sign-off of $$config, log in $(SIGNOFF_LOGS)/$$config.log"; \
	  signoff run signoff/$$config.toml -j $(JOBS) --record > $(SIGNOFF_LOGS)/$$config.log 2>&1; \
	  verdict=$$(grep "^SIGNOFF " $(SIGNOFF_LOGS)/$$config.log | tail -n 1); \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=1;; esac; \
	  printf '%-32s %s\n' "$$config" "$${verdict:-no verdict}" >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check, log in $(SIGNOFF_LOGS)/$$check.log"; \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-32s %s\n' "$$check" "$$result" >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	for check in $(ECO_CHECKS); do \
	  echo "signoff: $$check of the ECO revision, log in $(SIGNOFF_LOGS)/$$check-eco.log"; \
	  if $(MAKE) --no-print-directory $$check $(ECO_NETLIST) > $(SIGNOFF_LOGS)/$$check-eco.log 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-32s %s\n' "$$check (ECO revision)" "$$result" >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	cat $(SIGNOFF_LOGS)/summary.txt; \
	if [ $$failed -eq 0 ]; then echo "signoff: every level and own check passed"; else echo "signoff: FAIL"; exit 1; fi

# Hand-off of both revisions: GDS, LEF, Liberty for each corner, netlist, SPEF and constraints, the pin
# tables, and the timing and IR reports of the last sign-off runs
handoff: views views-eco views-check views-compare pin-tables reports
	@echo "handoff: base views in build/flow/views/handoff, ECO views in $(ECO_VIEWS), reports in $(REPORTS_DIR)"

clean:
	rm -rf build/flow build/eco build/signoff build/trial build/checks build/checks-eco build/reports build/metal-fix build/units
