# =============================================================================
# eco3.mk
# ECO 3 on ECO 2's final top, in metal alone
# =============================================================================

# ECO 3 starts from ECO 2's filled database and ends with its GDS. Its
# netlist comes from eco3-synth (eco/eco.mk), in the same folder.
ECO3_DIR          ?= $(BUILD)/eco3/sae_top
ECO3_NETLIST      ?= $(ECO3_DIR)/1_synth.v
ECO3_BASE_DB      ?= $(ECO2_DIR)/6_final.odb
ECO3_SLICE_VIEWS  ?= $(ECO1_VIEWS)
ECO3_SLICE_GDS    ?= $(ECO1_DIR)/6_final.gds

ECO3_RECIPES      := flow/eco3.mk
ECO3_VIEW_FILES   := $(ECO3_SLICE_VIEWS)/sae_slice.lef $(ECO3_SLICE_VIEWS)/sae_slice_slow.lib \
                     $(ECO3_SLICE_VIEWS)/sae_slice_typical.lib $(ECO3_SLICE_VIEWS)/sae_slice_fast.lib
ECO3_ENV          := env $(TOP_ENV) OUT_DIR=$(ECO3_DIR) SLICE_VIEWS=$(ECO3_SLICE_VIEWS) LEVEL=top \
                     THREADS=$(ECO_THREADS)

.PHONY: eco3-patch eco3-route eco3-final

eco3-patch: $(ECO3_DIR)/5_1_patch.odb
eco3-route: $(ECO3_DIR)/5_2_route.odb
eco3-final: $(ECO3_DIR)/6_final.gds $(ECO3_DIR)/reports/eco3_wiring.txt

# -----------------------------------------------------------------------------
# Netlist and patch
# -----------------------------------------------------------------------------

$(ECO3_DIR)/stamps/cells: $(ECO3_RECIPES) $(ECO3_NETLIST) flow/eco_netlist.tcl $(ECO_SCRIPTS) $(SRAM_VIEW) \
        $(ECO3_VIEW_FILES) content-stamp
	$(content_stamp)

$(ECO3_DIR)/eco_cells.txt: $(ECO3_DIR)/stamps/cells
	$(call run_stage,5_0_cells,$(ECO3_DIR),$(ECO3_ENV) ECO_NETLIST=$(ECO3_NETLIST) ECO_CELLS=$@ \
	    $(ECO_OPENROAD) flow/eco_netlist.tcl)

$(ECO3_DIR)/stamps/patch: $(ECO3_RECIPES) $(ECO3_BASE_DB) $(ECO3_DIR)/eco_cells.txt flow/eco3_spares.tcl \
        $(TOP_SCRIPTS) $(SRAM_VIEW) $(ECO3_VIEW_FILES) content-stamp
	$(content_stamp)

# The patch maps the changed cones onto free spares, takes a spare register
# for the new one, and lists the spares, the nets to route in full and the
# pins that kept wires reach by stubs (eco3_patch_changes.txt).
$(ECO3_DIR)/5_1_patch.odb $(ECO3_DIR)/eco3_patch_changes.txt &: $(ECO3_DIR)/stamps/patch
	$(call run_stage,5_1_patch,$(ECO3_DIR),$(ECO3_ENV) IN_DB=$(ECO3_BASE_DB) OUT_DB=$(ECO3_DIR)/5_1_patch.odb \
	    ECO_CELLS=$(ECO3_DIR)/eco_cells.txt $(ECO_OPENROAD) flow/eco3_spares.tcl)

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Only the listed nets and stubs are routed, on M2 to M4, with every other
# net held in the scratch session of the ECO route. Rounds repeat, four at
# most, while the router's checker finds a new marker or a new wire lies
# within a clock root's rule spacing.
$(ECO3_DIR)/stamps/route: $(ECO3_RECIPES) $(ECO3_DIR)/5_1_patch.odb $(ECO3_DIR)/eco3_patch_changes.txt \
        $(ECO3_BASE_DB) flow/eco3_route.tcl flow/eco_route_scratch.tcl flow/eco_route_check.tcl \
        scripts/eco_root_spacing.py scripts/eco_wiring.py $(ECO_TECH_LEF) \
        $(TOP_SCRIPTS) $(TOP_SDC) $(SRAM_VIEW) $(ECO3_VIEW_FILES) content-stamp
	$(content_stamp)

$(ECO3_DIR)/5_2_route.odb: $(ECO3_DIR)/stamps/route
	$(call run_stage,5_2_route,$(ECO3_DIR),$(ECO3_ENV) STAGE=5_2_route BASE_DB=$(ECO3_BASE_DB) \
	    IN_DB=$(ECO3_DIR)/5_1_patch.odb OUT_DB=$@ CHANGES=$(ECO3_DIR)/eco3_patch_changes.txt \
	    CORNERS=slow MODE="$(REPAIR_MODES)" $(ECO_OPENROAD) flow/eco3_route.tcl)

# -----------------------------------------------------------------------------
# Final views and GDS
# -----------------------------------------------------------------------------

# The base top's final stage, on a database whose fill is complete: its
# fill step finds no free site, so the fill stays as the base placed it.
$(ECO3_DIR)/stamps/final: $(ECO3_RECIPES) $(ECO3_DIR)/5_2_route.odb flow/top_final.tcl $(TOP_SCRIPTS) \
        $(TOP_SDC) $(SRAM_VIEW) $(ECO3_VIEW_FILES) content-stamp
	$(content_stamp)

$(ECO3_DIR)/6_final.odb $(ECO3_DIR)/6_final.def $(ECO3_DIR)/6_final.v &: $(ECO3_DIR)/stamps/final
	$(call run_stage,6_final,$(ECO3_DIR),$(ECO3_ENV) MODE=func IN_DB=$(ECO3_DIR)/5_2_route.odb \
	    $(ECO_OPENROAD) flow/top_final.tcl)

$(ECO3_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt $(ECO3_SLICE_VIEWS)/sae_slice.lef
	$(call klayout_tech,$(ECO3_DIR),$(ECO3_SLICE_VIEWS)/sae_slice.lef)

$(ECO3_DIR)/6_final.gds: $(ECO3_DIR)/6_final.def $(ECO3_DIR)/klayout.lyt $(ECO3_SLICE_GDS)
	$(call stream_gds,sae_top,$(ECO3_DIR),$(ECO3_DIR)/klayout.lyt,$(ECO3_SLICE_GDS))

# -----------------------------------------------------------------------------
# Clock wiring report
# -----------------------------------------------------------------------------

# Against ECO 2's final top. ECO 3 adds no flop on a clock leaf, so its leaf
# list is empty and any clock net that changes fails the report.
$(ECO3_DIR)/reports/eco3_wiring.txt: $(ECO3_DIR)/6_final.def $(ECO2_DIR)/6_final.def \
        $(ECO3_DIR)/eco3_patch_changes.txt scripts/eco_wiring.py $(ECO_TECH_LEF)
	@mkdir -p $(@D)
	grep '^leaf_net ' $(ECO3_DIR)/eco3_patch_changes.txt > $(ECO3_DIR)/eco3_leaf_nets.txt || true
	$(PYTHON) scripts/eco_wiring.py --title "ECO 3, top" --base $(ECO2_DIR)/6_final.def \
	    --eco $(ECO3_DIR)/6_final.def --lef $(ECO_TECH_LEF) --changes $(ECO3_DIR)/eco3_leaf_nets.txt --report $@.new
	mv $@.new $@
