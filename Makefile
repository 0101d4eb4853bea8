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
.PHONY: scan-shift flat-timing layout-figures idle-power ir-split eco-room

# Both levels to GDS, then the sign-off command and the project's own checks.
signoff:
	$(MAKE) slice-final slice-views
	$(MAKE) top-final
	$(MAKE) eco1-synth eco2-synth
	$(MAKE) eco1-final eco2-final
	THREADS=$(THREADS) bash scripts/signoff.sh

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
