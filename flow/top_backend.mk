# =============================================================================
# top_backend.mk
# Top flow stages from clock tree to GDS
# =============================================================================

TOP_FINAL_FILES := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v
TOP_LYT         := $(TOP_DIR)/klayout.lyt
SLICE_GDS       ?= $(BUILD)/sae_slice/6_final.gds
KIT_DIR         := $(FLOW_HOME)/platforms/asap7


.PHONY: top-cts top-route top-final

top-cts:   $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_FINAL_FILES) $(TOP_DIR)/6_final.gds

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# Repair and reports load one corner a session (flow/top_repair.tcl): the
# slow corner repairs design rules, setup and hold, the fast corner hold, and
# the slow corner then mends the setup that hold buffers cost.
TOP_VIEW_LIBS := $(TOP_SLICE_VIEWS)/sae_slice_slow.lib $(TOP_SLICE_VIEWS)/sae_slice_fast.lib
TOP_REPAIR    := flow/top_repair.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_VIEW_LIBS) $(SRAM_VIEW)

# $(call top_repair,stage,in,out,corner,steps,parasitics)
define top_repair
	$(call run_stage,$(1),$(TOP_DIR),env $(TOP_ENV) STAGE=$(1) IN_DB=$(2) OUT_DB=$(3) \
	    CORNER=$(4) STEPS="$(5)" PARASITICS=$(6) SPEF=$(TOP_DIR)/6_final.spef \
	    $(TOP_OPENROAD) flow/top_repair.tcl)
endef

$(TOP_DIR)/stamps/cts: $(TOP_DIR)/3_place.odb flow/top_cts.tcl $(TOP_REPAIR) content-stamp
	$(content_stamp)

$(TOP_DIR)/4_1_tree.odb: $(TOP_DIR)/stamps/cts
	$(call run_stage,4_1_tree,$(TOP_DIR),env $(TOP_ENV) $(TOP_OPENROAD) flow/top_cts.tcl)

$(TOP_DIR)/4_2_repair_slow.odb: $(TOP_DIR)/4_1_tree.odb
	$(call top_repair,4_2_repair_slow,$<,$@,slow,design setup hold,placement)

$(TOP_DIR)/4_3_repair_fast.odb: $(TOP_DIR)/4_2_repair_slow.odb
	$(call top_repair,4_3_repair_fast,$<,$@,fast,hold,placement)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_3_repair_fast.odb
	$(call top_repair,4_4_repair_slow,$<,$@,slow,setup,placement)
	$(call top_repair,4_5_report_fast,$@,,fast,,placement)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(TOP_DIR)/5_1_grt_slow.odb: $(TOP_DIR)/4_cts.odb
	$(call top_repair,5_1_grt_slow,$<,$@,slow,design setup hold,global_route)

$(TOP_DIR)/5_2_grt_fast.odb: $(TOP_DIR)/5_1_grt_slow.odb
	$(call top_repair,5_2_grt_fast,$<,$@,fast,hold,global_route)

$(TOP_DIR)/stamps/route: $(TOP_DIR)/5_2_grt_fast.odb flow/top_route.tcl $(TOP_REPAIR) content-stamp
	$(content_stamp)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route
	$(call run_stage,5_route,$(TOP_DIR),env $(TOP_ENV) $(TOP_OPENROAD) flow/top_route.tcl)

# -----------------------------------------------------------------------------
# Timing repair on the routed database
# -----------------------------------------------------------------------------

# One corner a session: slew, setup and the hold patch at the slow corner
# (routing left -23.2 ps of hold at SS on a scan input in run top-r3), then
# the hold patch at the fast corner, which adds delay only on paths that it
# reads as short. The final reports read both corners again.
TOP_ECO_ENV := env $(TOP_ENV) LEVEL=top THREADS=$(TOP_THREADS)

$(TOP_DIR)/5_3_eco_slow.odb: $(TOP_DIR)/5_route.odb flow/eco_repair.tcl
	$(call run_stage,5_3_eco_slow,$(TOP_DIR),$(TOP_ECO_ENV) STAGE=5_3_eco_slow IN_DB=$< OUT_DB=$@ \
	    CORNERS=slow STEPS="design setup hold_patch" $(TOP_OPENROAD) flow/eco_repair.tcl)

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_3_eco_slow.odb
	$(call run_stage,5_4_eco_fast,$(TOP_DIR),$(TOP_ECO_ENV) STAGE=5_4_eco_fast IN_DB=$< OUT_DB=$@ \
	    CORNERS=fast STEPS=hold_patch $(TOP_OPENROAD) flow/eco_repair.tcl)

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

$(TOP_DIR)/stamps/final: $(TOP_DIR)/5_eco.odb flow/top_final.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
        $(TOP_SLICE_VIEWS)/sae_slice_slow.lib $(TOP_SLICE_VIEWS)/sae_slice_typical.lib \
        $(TOP_SLICE_VIEWS)/sae_slice_fast.lib $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(TOP_FINAL_FILES) &: $(TOP_DIR)/stamps/final
	$(call run_stage,6_final,$(TOP_DIR),env $(TOP_ENV) $(TOP_OPENROAD) flow/top_final.tcl)
	$(call top_repair,6_report_fast,$(TOP_DIR)/6_final.odb,,fast,,spef)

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

# -----------------------------------------------------------------------------
# Picture of the routed top
# -----------------------------------------------------------------------------

.PHONY: top-picture
top-picture: runs/sae_top_final.png

runs/sae_top_final.png: $(TOP_DIR)/6_final.def flow/layout_image.py
	$(KLAYOUT_PYTHON) flow/layout_image.py $< $(TOP_DIR)/reports/final.png --width 800 \
	    --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	    --lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef \
	    --lef $(TOP_SLICE_VIEWS)/sae_slice.lef
	cp $(TOP_DIR)/reports/final.png $@
