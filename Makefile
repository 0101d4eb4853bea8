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

clean:
	rm -rf $(BUILD)/*

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh
