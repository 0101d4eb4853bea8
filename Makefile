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
-include flow/eco3.mk
-include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
.PHONY: signoff-base release scan-shift flat-timing layout-figures idle-power ir-split eco-room

# Both levels of both revisions to GDS, then the sign-off command and the
# project's own checks, in parts (scripts/signoff.sh). Each part starts once
# the databases and the runs that it reads are built, and runs beside the
# flow stages that are still going: the slice's parts beside the top's flow
# and ECO 1, the top's parts beside the ECOs, and ECO 2 as soon as ECO 1's
# slice views are built. The flows keep their pinned thread counts (8 for
# each level, 4 for the ECOs). Each part writes its log and exit status to
# build/signoff_checks/, every part runs even when another fails, and the
# summary at the end fails on any part that failed or did not run.
SIGNOFF_FLAGS ?= --record
SIGNOFF_RUN   := THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff.sh
SIGNOFF_CHECKS := $(BUILD)/signoff_checks
SIGNOFF_PARTS   := slice-signoff slice-checks eco-slice-signoff eco-slice-checks \
                   top-signoff top-checks ir faults eco-top-signoff eco-top-checks eco-ir \
                   eco3-top-signoff eco3-top-checks

signoff:
	@mkdir -p $(SIGNOFF_CHECKS)
	rm -f $(SIGNOFF_CHECKS)/part_*.status
	$(MAKE) slice-final slice-views
	$(MAKE) eco1-synth eco2-synth eco3-synth
	$(MAKE) -k -j5 top-final eco2-final eco3-final $(addprefix signoff-part-,$(SIGNOFF_PARTS)); \
	    bash scripts/signoff_summary.sh $(SIGNOFF_CHECKS) $(SIGNOFF_PARTS)

# A part's status is its exit code, written whether it passes or not. A
# static pattern, since make applies no implicit rule to a phony target.
.PHONY: $(addprefix signoff-part-,$(SIGNOFF_PARTS))
$(addprefix signoff-part-,$(SIGNOFF_PARTS)): signoff-part-%:
	@mkdir -p $(SIGNOFF_CHECKS)
	@echo "=== part $* started $$(date -u +%H:%M:%S)"
	@$(SIGNOFF_RUN) $* >$(SIGNOFF_CHECKS)/part_$*.log 2>&1; \
	    echo $$? >$(SIGNOFF_CHECKS)/part_$*.status; \
	    echo "=== part $* ended $$(date -u +%H:%M:%S): $$(tail -n 1 $(SIGNOFF_CHECKS)/part_$*.log)"

# What each part reads. A top's sign-off also reads its slice's sign-off run
# (its levels check), and each top's own checks follow its slice's.
signoff-part-slice-signoff: slice-final slice-views
signoff-part-slice-checks: slice-final
signoff-part-eco-slice-signoff signoff-part-eco-slice-checks: eco1-final
signoff-part-top-signoff: top-final signoff-part-slice-signoff
signoff-part-top-checks: top-final signoff-part-slice-checks
signoff-part-ir: signoff-part-top-signoff
signoff-part-eco-top-signoff: eco2-final signoff-part-eco-slice-signoff
signoff-part-eco-top-checks: eco2-final signoff-part-eco-slice-checks
signoff-part-eco-ir: signoff-part-eco-top-signoff
signoff-part-eco3-top-signoff: eco3-final signoff-part-eco-top-signoff
signoff-part-eco3-top-checks: eco3-final signoff-part-eco-top-checks
# The idle power faults share the base revision's gate-level model with the
# idle power check, so they wait for the top's checks.
signoff-part-faults: signoff-part-top-checks

signoff-base:
	@mkdir -p $(SIGNOFF_CHECKS)
	$(SIGNOFF_RUN) base 2>&1 | tee $(SIGNOFF_CHECKS)/base.log; test $${PIPESTATUS[0]} -eq 0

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
