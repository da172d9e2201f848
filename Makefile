# Pattern search engine

SIGNOFF_CONFIG := signoff/pse.toml
JOBS ?= 8

.PHONY: all ci function signoff own-checks feeds handoff clean

all: final

include flow/flow.mk
include eco/eco.mk
include tests/checks.mk

# Testbench, coverage, lock and mutants, without a layout
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Continuous integration: the function checks, the flow through placement and its own checks
ci: function place early equiv check-floorplan check-floorplan-bad
	@echo "ci: passed"

# Supply feed points of the static drop, from the final DEF
feeds: final
	tclsh scripts/feed_points.tcl $(FINAL_DEF) signoff/pse.feeds.toml

# The project's own checks of the final layout and netlist
own-checks: final
	$(MAKE) check-floorplan check-floorplan-bad check-scan check-scan-bad check-reset-x check-reset-x-bad

# Whole sign-off of the routed block and of its ECO revision, then the project's own checks
signoff: final eco
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)
	signoff run signoff/pse-eco.toml -j $(JOBS)
	$(MAKE) own-checks

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and constraints
handoff: views
	@ls build/flow/views/handoff

clean:
	rm -rf build/flow build/eco build/signoff build/trial build/checks
