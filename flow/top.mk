# =============================================================================
# top.mk
# Top-level flow stages and slice views
# =============================================================================

include flow/common.mk

TOP_DIR          ?= $(BUILD)/sae_top
TOP_THREADS      ?= 8
TOP_RTL          ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC          := constraints/sae_top.sdc
TOP_SCRIPTS      := flow/platform.tcl flow/procedures.tcl flow/top_settings.tcl
TOP_PICTURE      ?= runs/sae_top_place.png

SLICE_VIEW_DB    ?= $(BUILD)/sae_slice/6_final.odb
SLICE_VIEWS      ?= $(BUILD)/sae_slice/views
TOP_SLICE_VIEWS  ?= $(SLICE_VIEWS)
SLICE_VIEW_FILES := $(SLICE_VIEWS)/sae_slice.lef $(SLICE_VIEWS)/sae_slice_slow.lib \
                    $(SLICE_VIEWS)/sae_slice_typical.lib $(SLICE_VIEWS)/sae_slice_fast.lib

.PHONY: top-synth top-floorplan top-scan top-place slice-views

top-synth:     $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-scan:      $(TOP_DIR)/2_2_scan.odb
top-place:     $(TOP_DIR)/3_place.odb $(TOP_PICTURE)
slice-views:   $(SLICE_VIEW_FILES)

TOP_ENV := FLOW_DIR=flow OUT_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
           SRAM_LIB=$(SRAM_VIEW) THREADS=$(TOP_THREADS)
TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(TOP_DIR)/stamps/synth: $(TOP_RTL) flow/top_synth.tcl flow/platform.tcl flow/procedures.tcl $(SRAM_VIEW) \
        content-stamp
	$(content_stamp)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth
	$(call run_stage,1_synth,$(TOP_DIR),env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" yosys -c flow/top_synth.tcl)

# -----------------------------------------------------------------------------
# Floorplan and scan
# -----------------------------------------------------------------------------

$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/1_synth.v flow/top_floorplan.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
        $(TOP_SLICE_VIEWS)/sae_slice.lef $(TOP_SLICE_VIEWS)/sae_slice_slow.lib $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call run_stage,2_1_floorplan,$(TOP_DIR),env $(TOP_ENV) MODE=func $(TOP_OPENROAD) flow/top_floorplan.tcl)

$(TOP_DIR)/stamps/scan: $(TOP_DIR)/2_1_floorplan.odb flow/scan.tcl $(TOP_SCRIPTS) content-stamp
	$(content_stamp)

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/stamps/scan
	$(call run_stage,2_2_scan,$(TOP_DIR),env $(TOP_ENV) LEVEL=top $(TOP_OPENROAD) flow/scan.tcl)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(TOP_DIR)/stamps/place: $(TOP_DIR)/2_2_scan.odb flow/top_place.tcl flow/spares.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
        $(TOP_SLICE_VIEWS)/sae_slice_slow.lib $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/stamps/place
	$(call run_stage,3_place,$(TOP_DIR),env $(TOP_ENV) MODE=func $(TOP_OPENROAD) flow/top_place.tcl)

# The picture shows the placed cells, the slices, the SRAMs and M4 to M6.
$(TOP_PICTURE): $(TOP_DIR)/3_place.odb flow/layout_image.py
	$(call layout_picture,$(TOP_DIR)/3_place.def,$(TOP_DIR)/reports/place.png,$@,,$(TOP_SLICE_VIEWS)/sae_slice.lef)

# -----------------------------------------------------------------------------
# Slice views for the top
# -----------------------------------------------------------------------------

# A placed database has ideal clocks. From the clock tree on, the views carry
# the slice's own insertion delay.
SLICE_TREE_BUILT := $(if $(filter 1_% 2_% 3_%,$(notdir $(SLICE_VIEW_DB))),0,1)
SLICE_VIEW_ENV   := FLOW_DIR=flow VIEW_DIR=$(SLICE_VIEWS) SLICE_DB=$(SLICE_VIEW_DB) \
                    SLICE_SDC=constraints/sae_slice.sdc SRAM_LIB=$(SRAM_VIEW) \
                    CLOCK_TREE_BUILT=$(SLICE_TREE_BUILT)

$(SLICE_VIEWS)/stamps/views: $(SLICE_VIEW_DB) flow/slice_views.tcl flow/platform.tcl flow/procedures.tcl \
        constraints/sae_slice.sdc $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(SLICE_VIEWS)/sae_slice.lef $(SLICE_VIEWS)/sae_slice_slow.lib &: $(SLICE_VIEWS)/stamps/views
	$(call run_stage,views_slow,$(SLICE_VIEWS),env $(SLICE_VIEW_ENV) CORNER=slow $(TOP_OPENROAD) flow/slice_views.tcl)

$(SLICE_VIEWS)/sae_slice_typical.lib: $(SLICE_VIEWS)/stamps/views
	$(call run_stage,views_typical,$(SLICE_VIEWS),env $(SLICE_VIEW_ENV) CORNER=typical $(TOP_OPENROAD) flow/slice_views.tcl)

$(SLICE_VIEWS)/sae_slice_fast.lib: $(SLICE_VIEWS)/stamps/views
	$(call run_stage,views_fast,$(SLICE_VIEWS),env $(SLICE_VIEW_ENV) CORNER=fast $(TOP_OPENROAD) flow/slice_views.tcl)
