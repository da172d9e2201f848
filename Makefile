# Pattern search engine

SIGNOFF_CONFIG := signoff/pse.toml
JOBS ?= 8

.PHONY: all ci function signoff own-checks feeds handoff clean

all: final

include flow/flow.mk
include eco/eco.mk
include eco/metal_fix/sources.mk
include eco/metal_fix/layout.mk
include flow/handoff.mk
include tests/checks.mk
include tests/clock.mk
include tests/units.mk

# Testbench, coverage, lock and mutants, without a layout
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Continuous integration: the function checks of both RTL versions, the flow through placement and its own checks
ci: function metal-fix-bench test-config-regs test-config-regs-bad test-ring-reset test-ring-reset-bad test-result-read test-result-read-bad place early equiv check-floorplan check-floorplan-bad
	@$(MAKE) --no-print-directory check-spares check-spares-bad SPARE_DB=$(FLOW_RESULTS)/3_place.odb
	@echo "ci: passed"

# Supply feed points of the static drop, from the final DEF
feeds: final
	tclsh scripts/feed_points.tcl $(FINAL_DEF) signoff/pse.feeds.toml

# The project's own checks of the final layout and netlist
own-checks: final
	$(MAKE) check-floorplan check-floorplan-bad check-scan check-scan-bad check-reset-x check-reset-x-bad check-spares check-spares-bad \
	  check-clock check-clock-bad

# Whole sign-off of the four levels: the base, the ECO revision and the metal fix of each, then the
# project's own checks on each. SIGNOFF_LEVELS names fewer, and SIGNOFF_FLAGS may add --release.
# Every step runs even when an earlier one fails, and the target fails at the end if any did. Each
# sign-off writes its figures to runs/signoff.csv, which the README's figures must match.
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_LEVELS ?= pse pse-eco pse-metal-fix pse-eco-metal-fix
SIGNOFF_FLAGS ?= --record
revision_netlist = FINAL_NETLIST=$(abspath $(1))/6_final.v CHECKS_DIR=$(2)
revision_clocks = CLOCK_DEF=$(1) CLOCK_RUN=$(2) CLOCK_SDC_PREFIX=$(3)
OWN_CHECKS := check-floorplan check-floorplan-bad check-scan check-scan-bad check-reset-x check-reset-x-bad check-spares check-spares-bad \
  check-clock check-clock-bad
ECO_CHECKS := check-scan check-reset-x check-floorplan-eco check-floorplan-eco-bad check-spares-eco check-clock
METAL_FIX_CHECKS := check-scan check-reset-x check-floorplan-metal-fix check-spares-metal-fix check-clock
ECO_METAL_FIX_CHECKS := check-scan check-reset-x check-floorplan-eco-metal-fix check-spares-eco-metal-fix check-clock
UNIT_CHECKS := test-config-regs test-config-regs-bad test-ring-reset test-ring-reset-bad test-result-read test-result-read-bad
signoff: final eco
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/summary.txt
	@failed=0; \
	for case in pse-metal-fix:metal-fix pse-eco-metal-fix:eco-metal-fix; do \
	  config=$${case%%:*}; target=$${case#*:}; \
	  case " $(SIGNOFF_LEVELS) " in *" $$config "*) ;; *) continue;; esac; \
	  echo "signoff: layout of $$config, log in $(SIGNOFF_LOGS)/$$target.log"; \
	  if $(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-44s %s\n' "layout of $$config" "$$result" >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	for config in $(SIGNOFF_LEVELS); do \
	  echo "signoff: sign-off of $$config, log in $(SIGNOFF_LOGS)/$$config.log"; \
	  signoff run signoff/$$config.toml -j $(JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$config.log 2>&1; \
	  verdict=$$(grep "^SIGNOFF " $(SIGNOFF_LOGS)/$$config.log | tail -n 1); \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=1;; esac; \
	  printf '%-44s %s\n' "$$config" "$${verdict:-no verdict}" >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	for case in "pse:base::$(OWN_CHECKS) $(UNIT_CHECKS)" \
	    "pse-eco:ECO revision:$(call revision_netlist,$(ECO_RESULTS),build/checks-eco) \
	      $(call revision_clocks,$(ECO_DEF),$(SIGNOFF_RUN_ECO),eco/pse_eco_):$(ECO_CHECKS)" \
	    "pse-metal-fix:base metal fix:$(call revision_netlist,$(METAL_FIX_RESULTS),build/checks-metal-fix) \
	      $(call revision_clocks,$(METAL_FIX_DIR)/pse_metal_fix.def,$(SIGNOFF_RUN_METAL_FIX),constraints/pse_):$(METAL_FIX_CHECKS)" \
	    "pse-eco-metal-fix:ECO metal fix:$(call revision_netlist,$(ECO_METAL_FIX_RESULTS),build/checks-eco-metal-fix) \
	      $(call revision_clocks,$(ECO_METAL_FIX_DIR)/pse_eco_metal_fix.def,$(SIGNOFF_RUN_ECO_METAL_FIX),eco/pse_eco_):$(ECO_METAL_FIX_CHECKS)"; do \
	  config=$${case%%:*}; case=$${case#*:}; \
	  case " $(SIGNOFF_LEVELS) " in *" $$config "*) ;; *) continue;; esac; \
	  revision=$${case%%:*}; rest=$${case#*:}; settings=$${rest%%:*}; checks=$${rest#*:}; \
	  for check in $$checks; do \
	    log=$(SIGNOFF_LOGS)/$$(echo "$$revision" | tr ' ' '-')-$$check.log; \
	    echo "signoff: $$check of the $$revision, log in $$log"; \
	    if $(MAKE) --no-print-directory $$check $$settings > $$log 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	    printf '%-44s %s\n' "$$check ($$revision)" "$$result" >> $(SIGNOFF_LOGS)/summary.txt; \
	  done; \
	done; \
	cat $(SIGNOFF_LOGS)/summary.txt; \
	if [ $$failed -eq 0 ]; then echo "signoff: every level and own check passed"; else echo "signoff: FAIL"; exit 1; fi

# Hand-off of the four revisions: GDS, LEF, Liberty for each corner, netlist, SPEF and constraints, the pin
# tables, and the timing and IR reports of the last sign-off runs
handoff: views views-eco views-metal-fix views-eco-metal-fix views-check views-compare pin-tables reports
	@echo "handoff: views in build/flow/views/handoff, $(ECO_VIEWS), $(METAL_FIX_VIEWS) and $(ECO_METAL_FIX_VIEWS), reports in $(REPORTS_DIR)"

clean:
	rm -rf build/flow build/eco build/signoff build/trial build/checks build/checks-eco build/reports build/metal-fix build/units
