# =============================================================================
# top_backend.mk
# Top flow stages from clock tree to GDS
# =============================================================================

TOP_FINAL_FILES := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v
TOP_LYT         := $(TOP_DIR)/klayout.lyt
SLICE_GDS       ?= $(BUILD)/sae_slice/6_final.gds

.PHONY: top-cts top-route top-final

top-cts:   $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_FINAL_FILES) $(TOP_DIR)/6_final.gds

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# Repair and reports load one corner a session (flow/top_repair.tcl): the
# slow corner repairs design rules, setup and hold, the fast corner hold, and
# the slow corner then mends the setup that hold buffers cost. Each session
# times every mode of REPAIR_MODES.
TOP_VIEW_LIBS := $(TOP_SLICE_VIEWS)/sae_slice_slow.lib $(TOP_SLICE_VIEWS)/sae_slice_fast.lib
TOP_STAGE_IN  := $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_VIEW_LIBS) $(SRAM_VIEW)
TOP_REPAIR    := flow/top_repair.tcl $(TOP_STAGE_IN) $(TOP_DIR)/stamps/repair_variables
TOP_ECO       := flow/eco_repair.tcl $(TOP_STAGE_IN) $(TOP_DIR)/stamps/repair_variables

# $(call top_repair,stage,in,out,corner,steps,parasitics)
define top_repair
	$(call run_stage,$(1),$(TOP_DIR),env $(TOP_ENV) STAGE=$(1) IN_DB=$(2) OUT_DB=$(3) \
	    CORNER=$(4) STEPS="$(5)" PARASITICS=$(6) SPEF=$(TOP_DIR)/6_final.spef \
	    MODE="$(REPAIR_MODES)" $(TOP_OPENROAD) flow/top_repair.tcl)
endef

$(TOP_DIR)/stamps/repair_variables: content-stamp
	$(call variable_stamp,REPAIR_MODES=$(REPAIR_MODES))

# The tree is built and balanced in func.
$(TOP_DIR)/stamps/cts: $(TOP_DIR)/3_place.odb flow/top_cts.tcl $(TOP_STAGE_IN) content-stamp
	$(content_stamp)

$(TOP_DIR)/4_1_tree.odb: $(TOP_DIR)/stamps/cts
	$(call run_stage,4_1_tree,$(TOP_DIR),env $(TOP_ENV) MODE=func $(TOP_OPENROAD) flow/top_cts.tcl)

$(TOP_DIR)/stamps/repair_slow: $(TOP_DIR)/4_1_tree.odb $(TOP_REPAIR) content-stamp
	$(content_stamp)

$(TOP_DIR)/4_2_repair_slow.odb: $(TOP_DIR)/stamps/repair_slow
	$(call top_repair,4_2_repair_slow,$(TOP_DIR)/4_1_tree.odb,$@,slow,design setup hold,placement)

$(TOP_DIR)/stamps/repair_fast: $(TOP_DIR)/4_2_repair_slow.odb $(TOP_REPAIR) content-stamp
	$(content_stamp)

$(TOP_DIR)/4_3_repair_fast.odb: $(TOP_DIR)/stamps/repair_fast
	$(call top_repair,4_3_repair_fast,$(TOP_DIR)/4_2_repair_slow.odb,$@,fast,hold,placement)

$(TOP_DIR)/stamps/repair_setup: $(TOP_DIR)/4_3_repair_fast.odb $(TOP_REPAIR) content-stamp
	$(content_stamp)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/repair_setup
	$(call top_repair,4_4_repair_slow,$(TOP_DIR)/4_3_repair_fast.odb,$@,slow,setup,placement)
	$(call top_repair,4_5_report_fast,$@,,fast,,placement)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(TOP_DIR)/stamps/grt_slow: $(TOP_DIR)/4_cts.odb $(TOP_REPAIR) content-stamp
	$(content_stamp)

$(TOP_DIR)/5_1_grt_slow.odb: $(TOP_DIR)/stamps/grt_slow
	$(call top_repair,5_1_grt_slow,$(TOP_DIR)/4_cts.odb,$@,slow,design setup hold,global_route)

$(TOP_DIR)/stamps/grt_fast: $(TOP_DIR)/5_1_grt_slow.odb $(TOP_REPAIR) content-stamp
	$(content_stamp)

$(TOP_DIR)/5_2_grt_fast.odb: $(TOP_DIR)/stamps/grt_fast
	$(call top_repair,5_2_grt_fast,$(TOP_DIR)/5_1_grt_slow.odb,$@,fast,hold,global_route)

$(TOP_DIR)/stamps/route: $(TOP_DIR)/5_2_grt_fast.odb flow/top_route.tcl $(TOP_STAGE_IN) content-stamp
	$(content_stamp)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route
	$(call run_stage,5_route,$(TOP_DIR),env $(TOP_ENV) MODE=func $(TOP_OPENROAD) flow/top_route.tcl)

# -----------------------------------------------------------------------------
# Timing repair on the routed database
# -----------------------------------------------------------------------------

# One corner a session: slew, setup and the hold patch at the slow corner
# (routing left -23.2 ps of hold at SS on a scan input in run top-r3), then
# the hold patch at the fast corner, which adds delay only on paths that it
# reads as short. The final reports read both corners again.
TOP_ECO_ENV := env $(TOP_ENV) LEVEL=top THREADS=$(TOP_THREADS) MODE="$(REPAIR_MODES)" ROUTE=all

$(TOP_DIR)/stamps/eco_slow: $(TOP_DIR)/5_route.odb $(TOP_ECO) content-stamp
	$(content_stamp)

$(TOP_DIR)/5_3_eco_slow.odb: $(TOP_DIR)/stamps/eco_slow
	$(call run_stage,5_3_eco_slow,$(TOP_DIR),$(TOP_ECO_ENV) STAGE=5_3_eco_slow \
	    IN_DB=$(TOP_DIR)/5_route.odb OUT_DB=$@ CORNERS=slow STEPS="design setup hold_patch" \
	    $(TOP_OPENROAD) flow/eco_repair.tcl)

$(TOP_DIR)/stamps/eco_fast: $(TOP_DIR)/5_3_eco_slow.odb $(TOP_ECO) content-stamp
	$(content_stamp)

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/stamps/eco_fast
	$(call run_stage,5_4_eco_fast,$(TOP_DIR),$(TOP_ECO_ENV) STAGE=5_4_eco_fast \
	    IN_DB=$(TOP_DIR)/5_3_eco_slow.odb OUT_DB=$@ CORNERS=fast STEPS=hold_patch \
	    $(TOP_OPENROAD) flow/eco_repair.tcl)

# The hold patch at the fast corner can cost the slow corner a few
# picoseconds on port paths. Cells on setup paths within 3 ps at SS take
# their SLVT twin, which needs no routing.
$(TOP_DIR)/stamps/vt_swap: $(TOP_DIR)/5_eco.odb flow/top_vt_swap.tcl $(TOP_STAGE_IN) \
        $(TOP_DIR)/stamps/repair_variables content-stamp
	$(content_stamp)

$(TOP_DIR)/5_5_vt_swap.odb: $(TOP_DIR)/stamps/vt_swap
	$(call run_stage,5_5_vt_swap,$(TOP_DIR),env $(TOP_ENV) MODE="$(REPAIR_MODES)" STAGE=5_5_vt_swap \
	    IN_DB=$(TOP_DIR)/5_eco.odb SPEF=$(TOP_DIR)/5_4_eco_fast.spef OUT_DB=$@ \
	    $(TOP_OPENROAD) flow/top_vt_swap.tcl)

# The hold patch at FF puts its delay buffer beside the endpoint, so that a
# long net from a port buffer can end on the patch's input, whose SS slew
# limit then binds (355 ps against 320 ps at one such input in run r13). A
# last electrical repair at SS on the extracted wires mends such nets. The
# level is routed again in full, as in the stages above, because the router
# stopped on the old guides of untouched nets with only the touched ones
# unrouted (418,500 markers halfway through its first pass).
# Paths from a slice's output pin read hold at FF from the slice's view,
# which carries only the late delay of each arc: flat timing of run r14 read
# 14 ps less on slice 3's eviction data (-2.8 ps against +11.5). Their
# endpoints are patched to 20 ps at FF (flow/top_crossing_hold.tcl); the
# next stage routes the level again in full.
$(TOP_DIR)/stamps/crossing_hold: $(TOP_DIR)/5_5_vt_swap.odb flow/top_crossing_hold.tcl \
        $(TOP_STAGE_IN) content-stamp
	$(content_stamp)

$(TOP_DIR)/5_5_crossing_hold.odb: $(TOP_DIR)/stamps/crossing_hold
	$(call run_stage,5_5_crossing_hold,$(TOP_DIR),env $(TOP_ENV) MODE="$(REPAIR_MODES)" STAGE=5_5_crossing_hold \
	    IN_DB=$(TOP_DIR)/5_5_vt_swap.odb SPEF=$(TOP_DIR)/5_4_eco_fast.spef OUT_DB=$@ \
	    $(TOP_OPENROAD) flow/top_crossing_hold.tcl)

$(TOP_DIR)/stamps/slew_slow: $(TOP_DIR)/5_5_crossing_hold.odb $(TOP_ECO) content-stamp
	$(content_stamp)

$(TOP_DIR)/5_6_slew_slow.odb: $(TOP_DIR)/stamps/slew_slow
	$(call run_stage,5_6_slew_slow,$(TOP_DIR),$(TOP_ECO_ENV) STAGE=5_6_slew_slow \
	    IN_DB=$(TOP_DIR)/5_5_crossing_hold.odb OUT_DB=$@ CORNERS=slow STEPS=design \
	    $(TOP_OPENROAD) flow/eco_repair.tcl)

# -----------------------------------------------------------------------------
# Fill, final views and GDS
# -----------------------------------------------------------------------------

$(TOP_LYT): $(KIT_DIR)/KLayout/asap7.lyt $(TOP_SLICE_VIEWS)/sae_slice.lef
	$(call klayout_tech,$(TOP_DIR),$(TOP_SLICE_VIEWS)/sae_slice.lef)

# The final views are written in func, and the last report times every mode
# of REPAIR_MODES on the final SPEF.
$(TOP_DIR)/stamps/final: $(TOP_DIR)/5_6_slew_slow.odb flow/top_final.tcl $(TOP_REPAIR) \
        $(TOP_SLICE_VIEWS)/sae_slice_typical.lib content-stamp
	$(content_stamp)

$(TOP_FINAL_FILES) &: $(TOP_DIR)/stamps/final
	$(call run_stage,6_final,$(TOP_DIR),env $(TOP_ENV) MODE=func IN_DB=$(TOP_DIR)/5_6_slew_slow.odb \
	    $(TOP_OPENROAD) flow/top_final.tcl)
	$(call top_repair,6_report_fast,$(TOP_DIR)/6_final.odb,,fast,,spef)

# The slices' own GDS is merged into the stream.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_LYT) $(SLICE_GDS)
	$(call stream_gds,sae_top,$(TOP_DIR),$(TOP_LYT),$(SLICE_GDS))

# -----------------------------------------------------------------------------
# Picture of the routed top
# -----------------------------------------------------------------------------

.PHONY: top-picture
top-picture: runs/sae_top_final.png

runs/sae_top_final.png: $(TOP_DIR)/6_final.def flow/layout_image.py
	$(call layout_picture,$<,$(TOP_DIR)/reports/final.png,$@,--width 800,$(TOP_SLICE_VIEWS)/sae_slice.lef)
