# =============================================================================
# eco.mk
# Patched copy and netlists of the ECO revision
# =============================================================================

ECO_SRC         ?= $(BUILD)/eco/src
ECO_PATCHES     ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES     ?= rtl tb tests sim model constraints design.json
ECO_THREADS     ?= 4
ECO1_SYNTH_DIR  ?= $(BUILD)/eco/sae_slice
ECO2_SYNTH_DIR  ?= $(BUILD)/eco/sae_top
ECO_SRAM_VIEW   ?= $(BUILD)/eco/views/fakeregfile_128x64.lib
ECO_FAULT_DIR   ?= $(BUILD)/eco/fault

ECO_SRC_STAMP   := $(dir $(ECO_SRC))stamps/src

.PHONY: eco-rtl eco-rtl-fault eco1-synth eco2-synth eco-source-stamp

eco-rtl: $(ECO_SRC)/.patched

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The stamp lists the hash of every copied file, patch and this file, and is
# rewritten only when one of them differs, so the copy is redone on a change
# of content and never on a date alone.
$(ECO_SRC_STAMP): eco-source-stamp
	@mkdir -p $(@D)
	@{ find $(ECO_SOURCES) -type f ! -path '*/__pycache__/*'; \
	   printf '%s\n' $(ECO_PATCHES) eco/eco.mk eco/apply_patches.sh; } \
	    | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-source-stamp:

$(ECO_SRC)/.patched: $(ECO_SRC_STAMP)
	@ECO_SOURCES="$(ECO_SOURCES)" bash eco/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES)
	@touch $@

# A patch whose context no longer matches must stop the copy.
eco-rtl-fault:
	@mkdir -p $(ECO_FAULT_DIR)
	@if ECO_SOURCES="$(ECO_SOURCES)" bash eco/apply_patches.sh $(ECO_FAULT_DIR)/src \
	        $(ECO_PATCHES) tests/faults/eco_stale_context.patch > $(ECO_FAULT_DIR)/apply.log 2>&1; then \
	    cat $(ECO_FAULT_DIR)/apply.log; \
	    echo "eco-rtl-fault: a stale patch was applied"; exit 1; \
	fi
	@cat $(ECO_FAULT_DIR)/apply.log
	@test ! -e $(ECO_FAULT_DIR)/src || { echo "eco-rtl-fault: a copy was left behind"; exit 1; }
	@grep -q "eco_stale_context.patch does not apply cleanly" $(ECO_FAULT_DIR)/apply.log
	@echo "eco-rtl-fault: the stale patch stopped the copy as required"

# -----------------------------------------------------------------------------
# Netlists of the ECO revision
# -----------------------------------------------------------------------------

# Both levels run the base synthesis stages and scripts unchanged, pointed at
# the patched copy and at output folders of their own. The inner make builds
# its own SRAM view with the base rule.
eco1-synth: eco-rtl
	$(MAKE) --no-print-directory slice-synth SLICE_DIR=$(ECO1_SYNTH_DIR) \
	    SLICE_THREADS=$(ECO_THREADS) SRAM_VIEW=$(ECO_SRAM_VIEW) \
	    SLICE_RTL="$(addprefix $(ECO_SRC)/,$(SLICE_RTL))"
	@# The slice stage writes synth.v, and the ECO stages read 1_synth.v as at the top.
	@cmp -s $(ECO1_SYNTH_DIR)/synth.v $(ECO1_SYNTH_DIR)/1_synth.v || \
	    cp $(ECO1_SYNTH_DIR)/synth.v $(ECO1_SYNTH_DIR)/1_synth.v

# The file list is left for the inner make to expand, as the base list is.
eco2-synth: eco-rtl
	$(MAKE) --no-print-directory top-synth TOP_DIR=$(ECO2_SYNTH_DIR) \
	    TOP_THREADS=$(ECO_THREADS) SRAM_VIEW=$(ECO_SRAM_VIEW) \
	    TOP_RTL='$$(sort $$(wildcard $(ECO_SRC)/rtl/*.sv))'
