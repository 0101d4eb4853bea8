# =============================================================================
# slice.mk
# Slice flow stages from synthesis to placement
# =============================================================================

include flow/common.mk

SLICE_DIR        ?= $(BUILD)/sae_slice
SLICE_THREADS    ?= $(THREADS)
LANES            ?= 4
SLICE_SDC        := constraints/sae_slice.sdc
SLICE_SCRIPTS    := flow/platform.tcl flow/procedures.tcl flow/slice_settings.tcl
SLICE_PICTURE    ?= runs/sae_slice_place.png

SLICE_RTL := \
    rtl/sae_clock_gate.sv \
    rtl/sae_sram_2p_128x64.sv \
    rtl/sae_bf16_widen.sv \
    rtl/sae_fp32_add.sv \
    rtl/sae_tag_array.sv \
    rtl/sae_slice_queue.sv \
    rtl/sae_evict_buffer.sv \
    rtl/sae_slice_control.sv \
    rtl/sae_slice.sv

# The flow uses at most 8 threads.
ifeq ($(shell test $(SLICE_THREADS) -gt 8 && echo over),over)
    override SLICE_THREADS := 8
endif

SLICE_ENV := FLOW_DIR=flow OUT_DIR=$(SLICE_DIR) SDC_FILE=$(SLICE_SDC) SRAM_LIB=$(SRAM_VIEW) \
             LANES=$(LANES) TMPDIR=/tmp
SLICE_OPENROAD := openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit

.PHONY: slice-synth slice-floorplan slice-scan slice-gpl slice-place \
        slice-check-floorplan slice-check-floorplan-fault

slice-synth:     $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/2_1_floorplan.odb
slice-scan:      $(SLICE_DIR)/2_2_scan.odb
slice-gpl:       $(SLICE_DIR)/3_gpl.odb
slice-place:     $(SLICE_DIR)/3_place.odb $(SLICE_PICTURE)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Make variables that change the netlist are kept in a file of their own, so
# that a new value reruns synthesis like a changed source.
$(SLICE_DIR)/stamps/synth_variables: content-stamp
	$(call variable_stamp,LANES=$(LANES))

$(SLICE_DIR)/stamps/synth: $(SLICE_RTL) flow/slice_synth.tcl flow/platform.tcl flow/procedures.tcl $(SRAM_VIEW) \
        $(SLICE_DIR)/stamps/synth_variables content-stamp
	$(content_stamp)

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/stamps/synth
	$(call run_stage,1_synth,$(SLICE_DIR),env $(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" yosys -c flow/slice_synth.tcl)

# -----------------------------------------------------------------------------
# Floorplan and scan
# -----------------------------------------------------------------------------

$(SLICE_DIR)/stamps/floorplan: $(SLICE_DIR)/synth.v flow/slice_floorplan.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_DIR)/stamps/floorplan
	$(call run_stage,2_1_floorplan,$(SLICE_DIR),env $(SLICE_ENV) MODE=func $(SLICE_OPENROAD) flow/slice_floorplan.tcl)

$(SLICE_DIR)/stamps/scan: $(SLICE_DIR)/2_1_floorplan.odb flow/scan.tcl $(SLICE_SCRIPTS) content-stamp
	$(content_stamp)

$(SLICE_DIR)/2_2_scan.odb: $(SLICE_DIR)/stamps/scan
	$(call run_stage,2_2_scan,$(SLICE_DIR),env $(SLICE_ENV) LEVEL=slice $(SLICE_OPENROAD) flow/scan.tcl)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(SLICE_DIR)/stamps/gpl: $(SLICE_DIR)/2_2_scan.odb flow/slice_global_place.tcl flow/spares.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(SLICE_DIR)/3_gpl.odb: $(SLICE_DIR)/stamps/gpl
	$(call run_stage,3_1_gpl,$(SLICE_DIR),env $(SLICE_ENV) MODE=func $(SLICE_OPENROAD) flow/slice_global_place.tcl)

$(SLICE_DIR)/stamps/place: $(SLICE_DIR)/3_gpl.odb flow/slice_place.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/stamps/place
	$(call run_stage,3_place,$(SLICE_DIR),env $(SLICE_ENV) MODE=func $(SLICE_OPENROAD) flow/slice_place.tcl)

# The picture shows the placed cells, the SRAMs, the pins and M4 to M6.
$(SLICE_PICTURE): $(SLICE_DIR)/3_place.odb flow/layout_image.py
	$(call layout_picture,$(SLICE_DIR)/3_place.def,$(SLICE_DIR)/reports/place.png,$@)

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

# The check reads the latest placed database: 3_place.odb once it exists,
# otherwise the one from global placement, which is what CI builds.
SLICE_CHECK_DB ?= $(if $(wildcard $(SLICE_DIR)/3_place.odb),$(SLICE_DIR)/3_place.odb,$(SLICE_DIR)/3_gpl.odb)

slice-check-floorplan: $(SLICE_DIR)/3_gpl.odb
	$(call run_stage,check_floorplan,$(SLICE_DIR),env $(SLICE_ENV) CHECK_DB=$(SLICE_CHECK_DB) \
	    $(SLICE_OPENROAD) scripts/check_floorplan.tcl)

# The same check on a copy with one SRAM turned must fail.
slice-check-floorplan-fault: $(SLICE_DIR)/3_gpl.odb
	@mkdir -p $(SLICE_DIR)/logs
	@if env $(SLICE_ENV) CHECK_DB=$(SLICE_DIR)/3_gpl.odb CHECK_FAULT=turned_sram \
	        $(SLICE_OPENROAD) scripts/check_floorplan.tcl > $(SLICE_DIR)/logs/check_floorplan_fault.log 2>&1; then \
	    echo "check_floorplan passed a turned SRAM"; exit 1; \
	fi
	@grep "orientation" $(SLICE_DIR)/logs/check_floorplan_fault.log
