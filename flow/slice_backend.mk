# =============================================================================
# slice_backend.mk
# Slice flow stages from clock tree to GDS
# =============================================================================

SLICE_FINAL_FILES := $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v \
                     $(SLICE_DIR)/6_final.gds
SLICE_LYT         := $(SLICE_DIR)/klayout.lyt
KIT_DIR           := $(FLOW_HOME)/platforms/asap7

.PHONY: slice-cts slice-route slice-final

slice-cts:   $(SLICE_DIR)/4_cts.odb
slice-route: $(SLICE_DIR)/5_route.odb
slice-final: $(SLICE_FINAL_FILES)

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

$(SLICE_DIR)/stamps/cts: $(SLICE_DIR)/3_place.odb flow/slice_cts.tcl flow/slice_strap_drivers.tcl \
        $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/stamps/cts
	$(call run_stage,4_cts,$(SLICE_DIR),env $(SLICE_ENV) $(SLICE_OPENROAD) flow/slice_cts.tcl)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(SLICE_DIR)/stamps/route: $(SLICE_DIR)/4_cts.odb flow/slice_route.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/stamps/route
	$(call run_stage,5_route,$(SLICE_DIR),env $(SLICE_ENV) THREADS=$(SLICE_THREADS) \
	    $(SLICE_OPENROAD) flow/slice_route.tcl)

# -----------------------------------------------------------------------------
# Fill, final views and GDS
# -----------------------------------------------------------------------------

# The stream reads its LEFs relative to the DEF's folder, so the layer map is
# taken from a run-time copy of the kit's technology file written there.
$(SLICE_LYT): $(KIT_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(SLICE_DIR) \
	    --lef-files $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	        $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(KIT_LEF_DIR)/fakeregfile_128x64.lef

# -----------------------------------------------------------------------------
# Timing repair on the routed database
# -----------------------------------------------------------------------------

# Routing moves slack by some picoseconds either way, so the last misses are
# repaired on the extracted database and the touched nets routed again.
$(SLICE_DIR)/stamps/eco: $(SLICE_DIR)/5_route.odb flow/eco_repair.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(SLICE_DIR)/5_eco.odb: $(SLICE_DIR)/stamps/eco
	$(call run_stage,5_eco,$(SLICE_DIR),env $(SLICE_ENV) LEVEL=slice STAGE=5_eco \
	    IN_DB=$(SLICE_DIR)/5_route.odb OUT_DB=$@ CORNERS="slow fast" STEPS="setup hold" \
	    THREADS=$(SLICE_THREADS) $(SLICE_OPENROAD) flow/eco_repair.tcl)

$(SLICE_DIR)/stamps/final: $(SLICE_DIR)/5_eco.odb flow/slice_final.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v &: $(SLICE_DIR)/stamps/final
	$(call run_stage,6_final,$(SLICE_DIR),env $(SLICE_ENV) $(SLICE_OPENROAD) flow/slice_final.tcl)

# The SRAM has no layout, so its cell stays empty in the stream.
$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.def $(SLICE_LYT)
	$(call run_stage,6_gds,$(SLICE_DIR),env GDS_ALLOW_EMPTY='fakeregfile_128x64' \
	    klayout -zz -rd design_name=sae_slice \
	    -rd in_def=$(SLICE_DIR)/6_final.def \
	    -rd in_files="$(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	        $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	        $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(SLICE_LYT) \
	    -rd out_file=$@ \
	    -rm $(FLOW_HOME)/util/def2stream.py)

# -----------------------------------------------------------------------------
# Picture of the routed slice
# -----------------------------------------------------------------------------

.PHONY: slice-picture
slice-picture: runs/sae_slice_final.png

runs/sae_slice_final.png: $(SLICE_DIR)/6_final.def flow/layout_image.py
	$(KLAYOUT_PYTHON) flow/layout_image.py $< $(SLICE_DIR)/reports/final.png --width 800 \
	    --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	    --lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef
	cp $(SLICE_DIR)/reports/final.png $@
