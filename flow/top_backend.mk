# =============================================================================
# top_backend.mk
# Top flow stages from clock tree to GDS
# =============================================================================

TOP_FINAL_FILES := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v
TOP_LYT         := $(TOP_DIR)/klayout.lyt
SLICE_GDS       ?= $(BUILD)/sae_slice/6_final.gds
KIT_DIR         := $(FLOW_HOME)/platforms/asap7

# The back end uses at most 4 threads.
ifeq ($(shell test $(TOP_THREADS) -gt 4 && echo over),over)
    override TOP_THREADS := 4
endif

.PHONY: top-cts top-route top-final

top-cts:   $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_FINAL_FILES) $(TOP_DIR)/6_final.gds

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

$(TOP_DIR)/stamps/cts: $(TOP_DIR)/3_place.odb flow/top_cts.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
        $(TOP_SLICE_VIEWS)/sae_slice_slow.lib $(TOP_SLICE_VIEWS)/sae_slice_fast.lib \
        $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/cts
	$(call run_stage,4_cts,$(TOP_DIR),env $(TOP_ENV) $(TOP_OPENROAD) flow/top_cts.tcl)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(TOP_DIR)/stamps/route: $(TOP_DIR)/4_cts.odb flow/top_route.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
        $(TOP_SLICE_VIEWS)/sae_slice_slow.lib $(TOP_SLICE_VIEWS)/sae_slice_fast.lib \
        $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route
	$(call run_stage,5_route,$(TOP_DIR),env $(TOP_ENV) $(TOP_OPENROAD) flow/top_route.tcl)

# -----------------------------------------------------------------------------
# Fill, final views and GDS
# -----------------------------------------------------------------------------

# The stream reads its LEFs relative to the DEF's folder, so the layer map is
# taken from a run-time copy of the kit's technology file written there.
$(TOP_LYT): $(KIT_DIR)/KLayout/asap7.lyt $(TOP_SLICE_VIEWS)/sae_slice.lef
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(TOP_DIR) \
	    --lef-files $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	        $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(KIT_LEF_DIR)/fakeregfile_128x64.lef \
	        $(TOP_SLICE_VIEWS)/sae_slice.lef

$(TOP_DIR)/stamps/final: $(TOP_DIR)/5_route.odb flow/top_final.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
        $(TOP_SLICE_VIEWS)/sae_slice_slow.lib $(TOP_SLICE_VIEWS)/sae_slice_typical.lib \
        $(TOP_SLICE_VIEWS)/sae_slice_fast.lib $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(TOP_FINAL_FILES) &: $(TOP_DIR)/stamps/final
	$(call run_stage,6_final,$(TOP_DIR),env $(TOP_ENV) $(TOP_OPENROAD) flow/top_final.tcl)

# The slices' own GDS is merged into the stream. The SRAM has no layout, so
# its cell stays empty.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_LYT) $(SLICE_GDS)
	$(call run_stage,6_gds,$(TOP_DIR),env GDS_ALLOW_EMPTY='fakeregfile_128x64' \
	    klayout -zz -rd design_name=sae_top \
	    -rd in_def=$(TOP_DIR)/6_final.def \
	    -rd in_files="$(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	        $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	        $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	        $(SLICE_GDS)" \
	    -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(TOP_LYT) \
	    -rd out_file=$@ \
	    -rm $(FLOW_HOME)/util/def2stream.py)
