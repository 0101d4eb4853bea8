# =============================================================================
# eco.mk
# Patched copies and netlists of the ECO revisions
# =============================================================================

ECO_SRC         ?= $(BUILD)/eco/src
ECO_PATCHES     ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES     ?= rtl tb tests sim model constraints design.json
ECO_THREADS     ?= 4
ECO1_SYNTH_DIR  ?= $(BUILD)/eco/sae_slice
ECO2_SYNTH_DIR  ?= $(BUILD)/eco/sae_top
ECO_SRAM_VIEW   ?= $(BUILD)/eco/views/fakeregfile_128x64.lib
ECO_FAULT_DIR   ?= $(BUILD)/eco/fault

# ECO 3 starts from the ECO 2 revision and keeps a copy of its own, because
# the ECO 2 sign-off reads ECO_SRC. Its RTL patch goes ahead of its tests.
ECO3_SRC        ?= $(BUILD)/eco3/src
ECO3_PATCHES    ?= $(ECO_PATCHES) eco/eco3/eco3_top.patch \
                   $(filter-out eco/eco3/eco3_top.patch,$(sort $(wildcard eco/eco3/*.patch)))
ECO3_SYNTH_DIR  ?= $(BUILD)/eco3/sae_top
ECO3_SRAM_VIEW  ?= $(BUILD)/eco3/views/fakeregfile_128x64.lib

ECO_SRC_STAMP   := $(dir $(ECO_SRC))stamps/src
ECO3_SRC_STAMP  := $(dir $(ECO3_SRC))stamps/src

.PHONY: eco-rtl eco3-rtl eco-rtl-fault eco1-synth eco2-synth eco3-synth eco-source-stamp

eco-rtl: $(ECO_SRC)/.patched
eco3-rtl: $(ECO3_SRC)/.patched

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The stamp lists the hash of every copied file, patch and this file, and is
# rewritten only when one of them differs, so the copy is redone on a change
# of content and never on a date alone.
# $(call eco_source_stamp,patches)
define eco_source_stamp
	@mkdir -p $(@D)
	@{ find $(ECO_SOURCES) -type f ! -path '*/__pycache__/*'; \
	   printf '%s\n' $(1) eco/eco.mk eco/apply_patches.sh; } \
	    | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_SRC_STAMP): eco-source-stamp
	$(call eco_source_stamp,$(ECO_PATCHES))

$(ECO3_SRC_STAMP): eco-source-stamp
	$(call eco_source_stamp,$(ECO3_PATCHES))

eco-source-stamp:

$(ECO_SRC)/.patched: $(ECO_SRC_STAMP)
	@ECO_SOURCES="$(ECO_SOURCES)" bash eco/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES)
	@touch $@

$(ECO3_SRC)/.patched: $(ECO3_SRC_STAMP)
	@ECO_SOURCES="$(ECO_SOURCES)" bash eco/apply_patches.sh $(ECO3_SRC) $(ECO3_PATCHES)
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

# Every level runs the base synthesis stages and scripts unchanged, pointed
# at its patched copy and at output folders of its own. The inner make builds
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

eco3-synth: eco3-rtl
	$(MAKE) --no-print-directory top-synth TOP_DIR=$(ECO3_SYNTH_DIR) \
	    TOP_THREADS=$(ECO_THREADS) SRAM_VIEW=$(ECO3_SRAM_VIEW) \
	    TOP_RTL='$$(sort $$(wildcard $(ECO3_SRC)/rtl/*.sv))'
