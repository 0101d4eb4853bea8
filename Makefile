# =============================================================================
# Makefile
# Build, verification and sign-off targets of the engine
# =============================================================================
SHELL    := /bin/bash
THREADS  ?= 8
PYTHON   ?= python3
BUILD    := build
export TMPDIR ?= /tmp

.PHONY: all views model model-test bench ci signoff clean

all: views

# -----------------------------------------------------------------------------
# Run-time views
# -----------------------------------------------------------------------------
SRAM_VIEW := $(BUILD)/views/fakeregfile_128x64.lib

views: $(SRAM_VIEW)

$(SRAM_VIEW): scripts/make_sram_view.py
	$(PYTHON) scripts/make_sram_view.py $@

# -----------------------------------------------------------------------------
# Reference model and protocol models
# -----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

model:
	bash model/murphi/run_models.sh

# -----------------------------------------------------------------------------
# Physical flow of each level
# -----------------------------------------------------------------------------
-include flow/slice.mk
-include flow/slice_backend.mk
-include flow/top.mk
-include flow/top_backend.mk
-include eco/eco.mk
-include flow/eco.mk
-include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
.PHONY: signoff-base release scan-shift flat-timing layout-figures idle-power ir-split eco-room

# Both levels of both revisions to GDS, then the sign-off command and the
# project's own checks. The top and ECO 1 need only the slice, and the base
# revision's checks only the base, so those pairs run side by side (8 and 4
# threads). Each part writes its own log, and every part runs even when
# another fails.
SIGNOFF_FLAGS ?= --record
SIGNOFF_RUN   := THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff.sh

signoff:
	$(MAKE) slice-final slice-views
	$(MAKE) eco1-synth eco2-synth
	$(MAKE) -j2 top-final eco1-final
	$(MAKE) -k -j2 eco2-final signoff-base; \
	    status=$$?; \
	    mkdir -p $(BUILD)/signoff_checks; \
	    $(SIGNOFF_RUN) eco faults 2>&1 | tee $(BUILD)/signoff_checks/eco_faults.log; \
	    test $$status -eq 0 -a $${PIPESTATUS[0]} -eq 0

signoff-base:
	@mkdir -p $(BUILD)/signoff_checks
	$(SIGNOFF_RUN) base 2>&1 | tee $(BUILD)/signoff_checks/base.log; test $${PIPESTATUS[0]} -eq 0

# The release run: every check at the release bars, compared with the
# committed record.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

scan-shift:
	bash scripts/scan_shift.sh slice
	bash scripts/scan_shift.sh top

flat-timing:
	bash scripts/flat_timing.sh

layout-figures:
	bash scripts/layout_figures.sh slice
	bash scripts/layout_figures.sh top

idle-power:
	bash scripts/idle_power.sh

ir-split:
	$(PYTHON) scripts/ir_split.py

# Setup slack and placement density around the two ECO cones
eco-room:
	env FLOW_DIR=flow SRAM_LIB=$(SRAM_VIEW) ECO_LEVEL=slice ECO_DB=$(BUILD)/sae_slice/6_final.odb \
	    openroad -no_init -no_splash -threads 2 -exit scripts/eco_room.tcl
	env FLOW_DIR=flow SRAM_LIB=$(SRAM_VIEW) ECO_LEVEL=top ECO_DB=$(BUILD)/sae_top/6_final.odb \
	    openroad -no_init -no_splash -threads 2 -exit scripts/eco_room.tcl

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh
