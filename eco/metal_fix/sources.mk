# Metal-fix revisions: patched copies of the RTL and the testbench

METAL_FIX_DIR ?= build/metal-fix
METAL_FIX_PATCHES := eco/metal_fix/rtl.patch eco/metal_fix/tb.patch
METAL_FIX_CONFIG := signoff/pse-metal-fix.toml

# Key the copies by the content of the sources and the patches
metal_fix_sources_key := $(call content_key,metal-fix,$(wildcard rtl/* tb/*) $(METAL_FIX_PATCHES))

.PHONY: metal-fix-sources metal-fix-bench metal-fix-function

metal-fix-sources: $(METAL_FIX_DIR)/sources.stamp

# Copy rtl/ and tb/ afresh and apply the patches exactly, with no fuzz
$(METAL_FIX_DIR)/sources.stamp: $(if $(filter $(metal_fix_sources_key),$(file <$(METAL_FIX_DIR)/sources.stamp)),,flow-force)
	@echo "metal-fix-sources: patched copies of rtl/ and tb/ in $(METAL_FIX_DIR)"
	@rm -rf $(METAL_FIX_DIR)/rtl $(METAL_FIX_DIR)/tb $@
	@mkdir -p $(METAL_FIX_DIR)
	@cp -r rtl tb $(METAL_FIX_DIR)/
	@for patch in $(METAL_FIX_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_FIX_DIR) < $$patch || \
	    { echo "metal-fix-sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@echo $(metal_fix_sources_key) > $@

# Patched testbench on the patched RTL
metal-fix-bench: metal-fix-sources
	signoff run $(METAL_FIX_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/metal-fix-bench

# Testbench, coverage and mutants of the metal fix, without a layout
metal-fix-function: metal-fix-sources
	signoff run $(METAL_FIX_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/metal-fix-function
