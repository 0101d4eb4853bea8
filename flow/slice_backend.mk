# =============================================================================
# slice_backend.mk
# Slice flow stages from clock tree to GDS
# =============================================================================

SLICE_FINAL_FILES := $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v \
                     $(SLICE_DIR)/6_final.gds
SLICE_LYT         := $(SLICE_DIR)/klayout.lyt

.PHONY: slice-cts slice-route slice-final

slice-cts:   $(SLICE_DIR)/4_cts.odb
slice-route: $(SLICE_DIR)/5_route.odb
slice-final: $(SLICE_FINAL_FILES)

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

$(SLICE_DIR)/stamps/repair_variables: content-stamp
	$(call variable_stamp,REPAIR_MODES=$(REPAIR_MODES))

# The tree is built and repaired in every mode of REPAIR_MODES.
$(SLICE_DIR)/stamps/cts: $(SLICE_DIR)/3_place.odb flow/slice_cts.tcl flow/slice_strap_drivers.tcl \
        $(SLICE_SCRIPTS) $(SLICE_SDC) $(SRAM_VIEW) $(SLICE_DIR)/stamps/repair_variables content-stamp
	$(content_stamp)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/stamps/cts
	$(call run_stage,4_cts,$(SLICE_DIR),env $(SLICE_ENV) MODE="$(REPAIR_MODES)" \
	    $(SLICE_OPENROAD) flow/slice_cts.tcl)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(SLICE_DIR)/stamps/route: $(SLICE_DIR)/4_cts.odb flow/slice_route.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/stamps/route
	$(call run_stage,5_route,$(SLICE_DIR),env $(SLICE_ENV) MODE=func THREADS=$(SLICE_THREADS) \
	    $(SLICE_OPENROAD) flow/slice_route.tcl)

# -----------------------------------------------------------------------------
# Fill, final views and GDS
# -----------------------------------------------------------------------------

$(SLICE_LYT): $(KIT_DIR)/KLayout/asap7.lyt
	$(call klayout_tech,$(SLICE_DIR))

# -----------------------------------------------------------------------------
# Timing repair on the routed database
# -----------------------------------------------------------------------------

# Routing moves slack by some picoseconds either way, so the last misses are
# repaired on the extracted database and the touched nets routed again. The
# electrical repair comes first, since a weak scan flop's long output net can
# end over the SS slew limit once routed (321 ps against 320 ps at one buffer
# input in run r14).
SLICE_ECO_STEPS ?= design setup hold

$(SLICE_DIR)/stamps/eco_variables: content-stamp
	$(call variable_stamp,SLICE_ECO_STEPS=$(SLICE_ECO_STEPS))

$(SLICE_DIR)/stamps/eco: $(SLICE_DIR)/5_route.odb flow/eco_repair.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) $(SLICE_DIR)/stamps/repair_variables $(SLICE_DIR)/stamps/eco_variables \
        content-stamp
	$(content_stamp)

$(SLICE_DIR)/5_eco.odb: $(SLICE_DIR)/stamps/eco
	$(call run_stage,5_eco,$(SLICE_DIR),env $(SLICE_ENV) LEVEL=slice STAGE=5_eco \
	    IN_DB=$(SLICE_DIR)/5_route.odb OUT_DB=$@ CORNERS="slow fast" STEPS="$(SLICE_ECO_STEPS)" \
	    MODE="$(REPAIR_MODES)" ROUTE=all THREADS=$(SLICE_THREADS) \
	    $(SLICE_OPENROAD) flow/eco_repair.tcl)

$(SLICE_DIR)/stamps/final: $(SLICE_DIR)/5_eco.odb flow/slice_final.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v &: $(SLICE_DIR)/stamps/final
	$(call run_stage,6_final,$(SLICE_DIR),env $(SLICE_ENV) MODE=func $(SLICE_OPENROAD) flow/slice_final.tcl)

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.def $(SLICE_LYT)
	$(call stream_gds,sae_slice,$(SLICE_DIR),$(SLICE_LYT))

# -----------------------------------------------------------------------------
# Picture of the routed slice
# -----------------------------------------------------------------------------

.PHONY: slice-picture
slice-picture: runs/sae_slice_final.png

runs/sae_slice_final.png: $(SLICE_DIR)/6_final.def flow/layout_image.py
	$(call layout_picture,$<,$(SLICE_DIR)/reports/final.png,$@,--width 800)
