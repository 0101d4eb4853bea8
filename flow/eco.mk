# =============================================================================
# eco.mk
# ECO stages on the routed base databases
# =============================================================================

# Each ECO starts from its level's routed and repaired base database, before
# fill, and ends with fill, GDS and, for the slice, the views that the ECO top
# reads. The ECO netlists come from eco1-synth and eco2-synth.
ECO1_DIR      ?= $(BUILD)/eco/sae_slice
ECO2_DIR      ?= $(BUILD)/eco/sae_top
ECO1_NETLIST  ?= $(ECO1_DIR)/1_synth.v
ECO2_NETLIST  ?= $(ECO2_DIR)/1_synth.v
ECO1_BASE_DB  ?= $(SLICE_DIR)/5_eco.odb
ECO2_BASE_DB  ?= $(TOP_DIR)/5_6_slew_slow.odb
ECO1_VIEWS    := $(ECO1_DIR)/views

# The specification's ceiling: 1% of each level's placed cells.
ECO1_CEILING  := 290
ECO2_CEILING  := 165

ECO_OPENROAD  := openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_SCRIPTS   := flow/platform.tcl flow/procedures.tcl
ECO_TECH_LEF  := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef

# Stage commands live in this file, so each stage's stamp reads it too.
ECO_RECIPES   := flow/eco.mk

.PHONY: eco1-patch eco1-final eco1-count-fault eco2-patch eco2-final eco2-count-fault

eco1-patch: $(ECO1_DIR)/5_1_patch.odb
eco1-final: $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/reports/eco1_count.txt $(ECO1_DIR)/reports/eco1_wiring.txt \
            $(ECO1_VIEWS)/sae_slice.lef $(ECO1_VIEWS)/sae_slice_slow.lib \
            $(ECO1_VIEWS)/sae_slice_typical.lib $(ECO1_VIEWS)/sae_slice_fast.lib

# =============================================================================
# ECO 1: slice
# =============================================================================

ECO1_ENV := env $(SLICE_ENV) OUT_DIR=$(ECO1_DIR) LEVEL=slice THREADS=$(ECO_THREADS)

# -----------------------------------------------------------------------------
# Netlist and patch
# -----------------------------------------------------------------------------

$(ECO1_DIR)/stamps/cells: $(ECO_RECIPES) $(ECO1_NETLIST) flow/eco_netlist.tcl $(ECO_SCRIPTS) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(ECO1_DIR)/eco_cells.txt: $(ECO1_DIR)/stamps/cells
	$(call run_stage,5_0_cells,$(ECO1_DIR),$(ECO1_ENV) ECO_NETLIST=$(ECO1_NETLIST) ECO_CELLS=$@ \
	    $(ECO_OPENROAD) flow/eco_netlist.tcl)

$(ECO1_DIR)/stamps/patch: $(ECO_RECIPES) $(ECO1_BASE_DB) $(ECO1_DIR)/eco_cells.txt flow/eco_patch.tcl flow/eco_patch.sh \
        $(SLICE_SCRIPTS) $(SRAM_VIEW) content-stamp
	$(content_stamp)

# The patch writes its change list (eco1_patch_changes.txt) beside the
# database: the cells that it adds, removes or rewires, the flops that join
# clock leaf nets, and the nets that keep their wires and gain pins.
$(ECO1_DIR)/5_1_patch.odb $(ECO1_DIR)/eco1_patch_changes.txt &: $(ECO1_DIR)/stamps/patch
	$(call run_stage,5_1_patch,$(ECO1_DIR),$(ECO1_ENV) ECO_NAME=eco1 IN_DB=$(ECO1_BASE_DB) OUT_DB=$(ECO1_DIR)/5_1_patch.odb \
	    ECO_CELLS=$(ECO1_DIR)/eco_cells.txt sh flow/eco_patch.sh $(ECO_OPENROAD) flow/eco_patch.tcl)

# -----------------------------------------------------------------------------
# Repair and routing
# -----------------------------------------------------------------------------

# The base slice's repair steps, in both modes at SS and FF, on placement
# estimates while the touched nets have no wires; then the touched nets are
# routed in detail and the result extracted.
$(ECO1_DIR)/stamps/repair: $(ECO_RECIPES) $(ECO1_DIR)/5_1_patch.odb flow/eco_repair.tcl flow/eco_stage_changes.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(ECO1_DIR)/5_2_repair.odb $(ECO1_DIR)/5_2_repair_changes.txt &: $(ECO1_DIR)/stamps/repair
	$(call run_stage,5_2_repair,$(ECO1_DIR),$(ECO1_ENV) STAGE=5_2_repair \
	    IN_DB=$(ECO1_DIR)/5_1_patch.odb OUT_DB=$(ECO1_DIR)/5_2_repair.odb CORNERS="slow fast" STEPS="design setup hold" \
	    MODE="$(REPAIR_MODES)" ROUTE=none PARASITICS=placement $(ECO_OPENROAD) flow/eco_repair.tcl)
	$(call run_stage,5_2_repair_changes,$(ECO1_DIR),env BEFORE_DB=$(ECO1_DIR)/5_1_patch.odb \
	    AFTER_DB=$(ECO1_DIR)/5_2_repair.odb CHANGES=$(ECO1_DIR)/5_2_repair_changes.txt \
	    $(ECO_OPENROAD) flow/eco_stage_changes.tcl)

$(ECO1_DIR)/stamps/route: $(ECO_RECIPES) $(ECO1_DIR)/5_2_repair.odb $(ECO1_DIR)/eco1_patch_changes.txt flow/eco_route.tcl \
        flow/eco_route_scratch.tcl flow/eco_route_check.tcl scripts/eco_wiring.py scripts/eco_root_spacing.py \
        flow/eco_route_report.tcl $(SLICE_SCRIPTS) $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(ECO1_DIR)/5_3_route.odb: $(ECO1_DIR)/stamps/route
	$(call run_stage,5_3_route,$(ECO1_DIR),$(ECO1_ENV) STAGE=5_3_route BASE_DB=$(ECO1_BASE_DB) \
	    IN_DB=$(ECO1_DIR)/5_2_repair.odb OUT_DB=$@ CORNERS="slow fast" CHANGES=$(ECO1_DIR)/eco1_patch_changes.txt \
	    MODE="$(REPAIR_MODES)" $(ECO_OPENROAD) flow/eco_route.tcl)
	$(call run_stage,5_3_route_report,$(ECO1_DIR),$(ECO1_ENV) STAGE=5_3_route \
	    IN_DB=$@ CORNERS="slow fast" MODE="$(REPAIR_MODES)" $(ECO_OPENROAD) flow/eco_route_report.tcl)

# The routed slice read -15.0 ps at SS where the placement estimates of the
# repair read +5.6 ps. The base top's threshold swap mends it on the routed
# database without new wires.
$(ECO1_DIR)/stamps/vt_swap: $(ECO_RECIPES) $(ECO1_DIR)/5_3_route.odb flow/top_vt_swap.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(ECO1_DIR)/5_eco.odb: $(ECO1_DIR)/stamps/vt_swap
	$(call run_stage,5_4_vt_swap,$(ECO1_DIR),$(ECO1_ENV) MODE="$(REPAIR_MODES)" STAGE=5_4_vt_swap \
	    IN_DB=$(ECO1_DIR)/5_3_route.odb SPEF=$(ECO1_DIR)/5_3_route.spef OUT_DB=$@ \
	    $(ECO_OPENROAD) flow/top_vt_swap.tcl)

# -----------------------------------------------------------------------------
# Fill, GDS, count and views
# -----------------------------------------------------------------------------

$(ECO1_DIR)/stamps/final: $(ECO_RECIPES) $(ECO1_DIR)/5_eco.odb flow/slice_final.tcl $(SLICE_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v &: $(ECO1_DIR)/stamps/final
	$(call run_stage,6_final,$(ECO1_DIR),$(ECO1_ENV) MODE=func $(ECO_OPENROAD) flow/slice_final.tcl)

$(ECO1_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	$(call klayout_tech,$(ECO1_DIR))

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.def $(ECO1_DIR)/klayout.lyt
	$(call stream_gds,sae_slice,$(ECO1_DIR),$(ECO1_DIR)/klayout.lyt)

# The count also writes the frozen check's exceptions, eco1_frozen.toml,
# which the sign-off configuration includes, from the change lists of the
# patch and repair stages.
ECO1_CHANGES := $(ECO1_DIR)/eco1_patch_changes.txt $(ECO1_DIR)/5_2_repair_changes.txt

$(ECO1_DIR)/reports/eco1_count.txt: $(ECO1_DIR)/6_final.odb $(ECO1_CHANGES) flow/eco_count.tcl
	$(call run_stage,6_count,$(ECO1_DIR),env OUT_DIR=$(ECO1_DIR) ECO_NAME=eco1 \
	    FINAL_DB=$(ECO1_DIR)/6_final.odb BASE_CELLS=$(ECO1_DIR)/base_cells.txt \
	    CHANGE_LISTS="$(ECO1_CHANGES)" CEILING=$(ECO1_CEILING) $(ECO_OPENROAD) flow/eco_count.tcl)

# The clock wiring report compares every net of the final DEF with the
# base's, and fails on a clock net whose rule or wiring changed and that is
# not a leaf net to which the patch adds a flop, and on a new wire within a
# clock root's rule spacing (scripts/eco_wiring.py).
$(ECO1_DIR)/reports/eco1_wiring.txt: $(ECO1_DIR)/6_final.def $(SLICE_DIR)/6_final.def \
        $(ECO1_DIR)/eco1_patch_changes.txt scripts/eco_wiring.py $(ECO_TECH_LEF)
	$(PYTHON) scripts/eco_wiring.py --title "ECO 1, slice" --base $(SLICE_DIR)/6_final.def \
	    --eco $(ECO1_DIR)/6_final.def --lef $(ECO_TECH_LEF) --changes $(ECO1_DIR)/eco1_patch_changes.txt --report $@.new
	mv $@.new $@

# The count must fail on the ECO database with 300 more cells moved.
eco1-count-fault: $(ECO1_DIR)/6_final.odb $(ECO1_CHANGES)
	@mkdir -p $(ECO1_DIR)/fault
	@if env OUT_DIR=$(ECO1_DIR)/fault ECO_NAME=eco1 FINAL_DB=$(ECO1_DIR)/6_final.odb \
	        BASE_CELLS=$(ECO1_DIR)/base_cells.txt CEILING=$(ECO1_CEILING) CHANGE_LISTS="$(ECO1_CHANGES)" \
	        COUNT_FAULT=tests/faults/eco_moved_cells.tcl \
	        $(ECO_OPENROAD) flow/eco_count.tcl > $(ECO1_DIR)/fault/count.log 2>&1; then \
	    echo "eco1-count-fault: the count passed 300 moved cells"; exit 1; \
	fi
	@grep "over the ceiling" $(ECO1_DIR)/fault/count.log

ECO1_VIEW_ENV := env $(SLICE_VIEW_ENV) VIEW_DIR=$(ECO1_VIEWS) SLICE_DB=$(ECO1_DIR)/6_final.odb \
                 CLOCK_TREE_BUILT=1

$(ECO1_VIEWS)/stamps/views: $(ECO_RECIPES) $(ECO1_DIR)/6_final.odb flow/slice_views.tcl $(ECO_SCRIPTS) \
        $(SLICE_SDC) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(ECO1_VIEWS)/sae_slice.lef $(ECO1_VIEWS)/sae_slice_slow.lib &: $(ECO1_VIEWS)/stamps/views
	$(call run_stage,views_slow,$(ECO1_VIEWS),$(ECO1_VIEW_ENV) CORNER=slow $(ECO_OPENROAD) flow/slice_views.tcl)

$(ECO1_VIEWS)/sae_slice_typical.lib: $(ECO1_VIEWS)/stamps/views
	$(call run_stage,views_typical,$(ECO1_VIEWS),$(ECO1_VIEW_ENV) CORNER=typical $(ECO_OPENROAD) flow/slice_views.tcl)

$(ECO1_VIEWS)/sae_slice_fast.lib: $(ECO1_VIEWS)/stamps/views
	$(call run_stage,views_fast,$(ECO1_VIEWS),$(ECO1_VIEW_ENV) CORNER=fast $(ECO_OPENROAD) flow/slice_views.tcl)

# =============================================================================
# ECO 2: top, on the ECO 1 slice views
# =============================================================================

eco2-patch: $(ECO2_DIR)/5_1_patch.odb
eco2-final: $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/reports/eco2_count.txt $(ECO2_DIR)/reports/eco2_wiring.txt

ECO2_ENV := env $(TOP_ENV) OUT_DIR=$(ECO2_DIR) SLICE_VIEWS=$(ECO1_VIEWS) LEVEL=top \
            THREADS=$(ECO_THREADS)
ECO2_SLICE_VIEWS := $(ECO1_VIEWS)/sae_slice.lef $(ECO1_VIEWS)/sae_slice_slow.lib \
                    $(ECO1_VIEWS)/sae_slice_typical.lib $(ECO1_VIEWS)/sae_slice_fast.lib

# -----------------------------------------------------------------------------
# Netlist and patch
# -----------------------------------------------------------------------------

$(ECO2_DIR)/stamps/cells: $(ECO_RECIPES) $(ECO2_NETLIST) flow/eco_netlist.tcl $(ECO_SCRIPTS) $(SRAM_VIEW) \
        $(ECO2_SLICE_VIEWS) content-stamp
	$(content_stamp)

$(ECO2_DIR)/eco_cells.txt: $(ECO2_DIR)/stamps/cells
	$(call run_stage,5_0_cells,$(ECO2_DIR),$(ECO2_ENV) ECO_NETLIST=$(ECO2_NETLIST) ECO_CELLS=$@ \
	    $(ECO_OPENROAD) flow/eco_netlist.tcl)

$(ECO2_DIR)/stamps/patch: $(ECO_RECIPES) $(ECO2_BASE_DB) $(ECO2_DIR)/eco_cells.txt flow/eco_patch.tcl flow/eco_patch.sh \
        $(TOP_SCRIPTS) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(ECO2_DIR)/5_1_patch.odb $(ECO2_DIR)/eco2_patch_changes.txt &: $(ECO2_DIR)/stamps/patch
	$(call run_stage,5_1_patch,$(ECO2_DIR),$(ECO2_ENV) ECO_NAME=eco2 IN_DB=$(ECO2_BASE_DB) OUT_DB=$(ECO2_DIR)/5_1_patch.odb \
	    ECO_CELLS=$(ECO2_DIR)/eco_cells.txt sh flow/eco_patch.sh $(ECO_OPENROAD) flow/eco_patch.tcl)

# -----------------------------------------------------------------------------
# Repair and routing
# -----------------------------------------------------------------------------

# The base top's repair steps, one corner a session, on placement estimates
# while the touched nets have no wires: slew, setup and hold at SS, then hold
# at FF. ECO 2's repair stages run flow/eco_repair.tcl through
# flow/eco_hold_guard.tcl, which keeps the output ports' fan-in cones out of
# hold repair. The hold step is the slice's resizer repair: the base top's hold
# patch lists an endpoint once for each clock of the merged modes and so
# buffers it twice, which took the patch of run top-r5 over the ceiling with
# 119 buffers on 14 pins of the new flops. The touched nets are then routed in detail, and the base's
# threshold swap mends setup paths within 3 ps at SS without routing.
ECO2_REPAIR_IN := flow/eco_repair.tcl flow/eco_hold_guard.tcl flow/eco_stage_changes.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(ECO2_SLICE_VIEWS) $(SRAM_VIEW)

$(ECO2_DIR)/stamps/repair: $(ECO_RECIPES) $(ECO2_DIR)/5_1_patch.odb $(ECO2_REPAIR_IN) content-stamp
	$(content_stamp)

$(ECO2_DIR)/5_2_repair_slow.odb $(ECO2_DIR)/5_2_repair_slow_changes.txt &: $(ECO2_DIR)/stamps/repair
	$(call run_stage,5_2_repair_slow,$(ECO2_DIR),$(ECO2_ENV) STAGE=5_2_repair_slow \
	    IN_DB=$(ECO2_DIR)/5_1_patch.odb OUT_DB=$(ECO2_DIR)/5_2_repair_slow.odb CORNERS=slow STEPS="design setup hold" \
	    MODE="$(REPAIR_MODES)" ROUTE=none PARASITICS=placement $(ECO_OPENROAD) flow/eco_hold_guard.tcl)
	$(call run_stage,5_2_repair_slow_changes,$(ECO2_DIR),env BEFORE_DB=$(ECO2_DIR)/5_1_patch.odb \
	    AFTER_DB=$(ECO2_DIR)/5_2_repair_slow.odb CHANGES=$(ECO2_DIR)/5_2_repair_slow_changes.txt \
	    $(ECO_OPENROAD) flow/eco_stage_changes.tcl)

$(ECO2_DIR)/5_2_repair_fast.odb $(ECO2_DIR)/5_2_repair_fast_changes.txt &: $(ECO2_DIR)/5_2_repair_slow.odb
	$(call run_stage,5_2_repair_fast,$(ECO2_DIR),$(ECO2_ENV) STAGE=5_2_repair_fast \
	    IN_DB=$< OUT_DB=$(ECO2_DIR)/5_2_repair_fast.odb CORNERS=fast STEPS=hold \
	    MODE="$(REPAIR_MODES)" ROUTE=none PARASITICS=placement $(ECO_OPENROAD) flow/eco_hold_guard.tcl)
	$(call run_stage,5_2_repair_fast_changes,$(ECO2_DIR),env BEFORE_DB=$(ECO2_DIR)/5_2_repair_slow.odb \
	    AFTER_DB=$(ECO2_DIR)/5_2_repair_fast.odb CHANGES=$(ECO2_DIR)/5_2_repair_fast_changes.txt \
	    $(ECO_OPENROAD) flow/eco_stage_changes.tcl)

$(ECO2_DIR)/stamps/route: $(ECO_RECIPES) $(ECO2_DIR)/5_2_repair_fast.odb $(ECO2_DIR)/eco2_patch_changes.txt flow/eco_route.tcl \
        flow/eco_route_scratch.tcl flow/eco_route_check.tcl scripts/eco_wiring.py scripts/eco_root_spacing.py \
        flow/eco_route_report.tcl $(ECO2_REPAIR_IN) content-stamp
	$(content_stamp)

$(ECO2_DIR)/5_3_route.odb: $(ECO2_DIR)/stamps/route
	$(call run_stage,5_3_route,$(ECO2_DIR),$(ECO2_ENV) STAGE=5_3_route BASE_DB=$(ECO2_BASE_DB) \
	    IN_DB=$(ECO2_DIR)/5_2_repair_fast.odb OUT_DB=$@ CORNERS=slow CHANGES=$(ECO2_DIR)/eco2_patch_changes.txt \
	    MODE="$(REPAIR_MODES)" $(ECO_OPENROAD) flow/eco_route.tcl)
	$(call run_stage,5_3_route_report,$(ECO2_DIR),$(ECO2_ENV) STAGE=5_3_route \
	    IN_DB=$@ CORNERS=slow MODE="$(REPAIR_MODES)" $(ECO_OPENROAD) flow/eco_route_report.tcl)

$(ECO2_DIR)/stamps/vt_swap: $(ECO_RECIPES) $(ECO2_DIR)/5_3_route.odb flow/top_vt_swap.tcl $(ECO2_REPAIR_IN) content-stamp
	$(content_stamp)

$(ECO2_DIR)/5_4_vt_swap.odb: $(ECO2_DIR)/stamps/vt_swap
	$(call run_stage,5_4_vt_swap,$(ECO2_DIR),$(ECO2_ENV) MODE="$(REPAIR_MODES)" STAGE=5_4_vt_swap \
	    IN_DB=$(ECO2_DIR)/5_3_route.odb SPEF=$(ECO2_DIR)/5_3_route.spef OUT_DB=$@ \
	    $(ECO_OPENROAD) flow/top_vt_swap.tcl)

# At FF the placement estimate read hold 11.7 ps better than the routed
# extraction on the new flops' scan inputs (+8.6 ps estimated, -3.1 ps
# routed in a first run). A global margin of 20 ps on the estimate would
# have buffered 4,826 endpoints of the base, so the routed database is
# repaired once more at FF on its route stage's SPEF, to 4 ps, below the
# base's own worst hold of +5.2 ps, and the new nets are routed. The swap
# before it changes no wire, so that SPEF still holds.
$(ECO2_DIR)/stamps/hold_fast: $(ECO_RECIPES) $(ECO2_DIR)/5_4_vt_swap.odb $(ECO2_DIR)/5_3_route.odb $(ECO2_REPAIR_IN) \
        content-stamp
	$(content_stamp)

$(ECO2_DIR)/5_5_hold_fast.odb $(ECO2_DIR)/5_5_hold_fast_changes.txt &: $(ECO2_DIR)/stamps/hold_fast
	$(call run_stage,5_5_hold_fast,$(ECO2_DIR),$(ECO2_ENV) STAGE=5_5_hold_fast \
	    IN_DB=$(ECO2_DIR)/5_4_vt_swap.odb OUT_DB=$(ECO2_DIR)/5_5_hold_fast.odb CORNERS=fast STEPS=hold HOLD_MARGIN=4 \
	    MODE="$(REPAIR_MODES)" ROUTE=none PARASITICS=spef SPEF=$(ECO2_DIR)/5_3_route.spef \
	    $(ECO_OPENROAD) flow/eco_hold_guard.tcl)
	$(call run_stage,5_5_hold_fast_changes,$(ECO2_DIR),env BEFORE_DB=$(ECO2_DIR)/5_4_vt_swap.odb \
	    AFTER_DB=$(ECO2_DIR)/5_5_hold_fast.odb CHANGES=$(ECO2_DIR)/5_5_hold_fast_changes.txt \
	    $(ECO_OPENROAD) flow/eco_stage_changes.tcl)

$(ECO2_DIR)/stamps/route_fast: $(ECO_RECIPES) $(ECO2_DIR)/5_5_hold_fast.odb $(ECO2_DIR)/eco2_patch_changes.txt flow/eco_route.tcl \
        flow/eco_route_scratch.tcl flow/eco_route_check.tcl scripts/eco_wiring.py scripts/eco_root_spacing.py \
        flow/eco_route_report.tcl $(ECO2_REPAIR_IN) content-stamp
	$(content_stamp)

$(ECO2_DIR)/5_6_route.odb: $(ECO2_DIR)/stamps/route_fast
	$(call run_stage,5_6_route,$(ECO2_DIR),$(ECO2_ENV) STAGE=5_6_route BASE_DB=$(ECO2_BASE_DB) \
	    IN_DB=$(ECO2_DIR)/5_5_hold_fast.odb OUT_DB=$@ CORNERS=fast CHANGES=$(ECO2_DIR)/eco2_patch_changes.txt \
	    MODE="$(REPAIR_MODES)" $(ECO_OPENROAD) flow/eco_route.tcl)
	$(call run_stage,5_6_route_report,$(ECO2_DIR),$(ECO2_ENV) STAGE=5_6_route \
	    IN_DB=$@ CORNERS=fast MODE="$(REPAIR_MODES)" $(ECO_OPENROAD) flow/eco_route_report.tcl)

# -----------------------------------------------------------------------------
# Fill, GDS and count
# -----------------------------------------------------------------------------

$(ECO2_DIR)/stamps/final: $(ECO_RECIPES) $(ECO2_DIR)/5_6_route.odb flow/top_final.tcl flow/top_repair.tcl $(TOP_SCRIPTS) \
        $(TOP_SDC) $(ECO2_SLICE_VIEWS) $(SRAM_VIEW) content-stamp
	$(content_stamp)

$(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v &: $(ECO2_DIR)/stamps/final
	$(call run_stage,6_final,$(ECO2_DIR),$(ECO2_ENV) MODE=func IN_DB=$(ECO2_DIR)/5_6_route.odb \
	    $(ECO_OPENROAD) flow/top_final.tcl)
	$(call run_stage,6_report_fast,$(ECO2_DIR),$(ECO2_ENV) STAGE=6_report_fast \
	    IN_DB=$(ECO2_DIR)/6_final.odb OUT_DB= CORNER=fast STEPS= PARASITICS=spef \
	    SPEF=$(ECO2_DIR)/6_final.spef MODE="$(REPAIR_MODES)" $(ECO_OPENROAD) flow/top_repair.tcl)

$(ECO2_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt $(ECO1_VIEWS)/sae_slice.lef
	$(call klayout_tech,$(ECO2_DIR),$(ECO1_VIEWS)/sae_slice.lef)

# The ECO 1 slice's own GDS is merged into the stream.
$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.def $(ECO2_DIR)/klayout.lyt $(ECO1_DIR)/6_final.gds
	$(call stream_gds,sae_top,$(ECO2_DIR),$(ECO2_DIR)/klayout.lyt,$(ECO1_DIR)/6_final.gds)

ECO2_CHANGES := $(ECO2_DIR)/eco2_patch_changes.txt $(ECO2_DIR)/5_2_repair_slow_changes.txt \
                $(ECO2_DIR)/5_2_repair_fast_changes.txt $(ECO2_DIR)/5_5_hold_fast_changes.txt

$(ECO2_DIR)/reports/eco2_count.txt: $(ECO2_DIR)/6_final.odb $(ECO2_CHANGES) flow/eco_count.tcl
	$(call run_stage,6_count,$(ECO2_DIR),env OUT_DIR=$(ECO2_DIR) ECO_NAME=eco2 \
	    FINAL_DB=$(ECO2_DIR)/6_final.odb BASE_CELLS=$(ECO2_DIR)/base_cells.txt \
	    CHANGE_LISTS="$(ECO2_CHANGES)" CEILING=$(ECO2_CEILING) $(ECO_OPENROAD) flow/eco_count.tcl)

$(ECO2_DIR)/reports/eco2_wiring.txt: $(ECO2_DIR)/6_final.def $(TOP_DIR)/6_final.def \
        $(ECO2_DIR)/eco2_patch_changes.txt scripts/eco_wiring.py $(ECO_TECH_LEF)
	$(PYTHON) scripts/eco_wiring.py --title "ECO 2, top" --base $(TOP_DIR)/6_final.def \
	    --eco $(ECO2_DIR)/6_final.def --lef $(ECO_TECH_LEF) --changes $(ECO2_DIR)/eco2_patch_changes.txt --report $@.new
	mv $@.new $@

eco2-count-fault: $(ECO2_DIR)/6_final.odb $(ECO2_CHANGES)
	@mkdir -p $(ECO2_DIR)/fault
	@if env OUT_DIR=$(ECO2_DIR)/fault ECO_NAME=eco2 FINAL_DB=$(ECO2_DIR)/6_final.odb \
	        BASE_CELLS=$(ECO2_DIR)/base_cells.txt CEILING=$(ECO2_CEILING) CHANGE_LISTS="$(ECO2_CHANGES)" \
	        COUNT_FAULT=tests/faults/eco_moved_cells.tcl \
	        $(ECO_OPENROAD) flow/eco_count.tcl > $(ECO2_DIR)/fault/count.log 2>&1; then \
	    echo "eco2-count-fault: the count passed 300 moved cells"; exit 1; \
	fi
	@grep "over the ceiling" $(ECO2_DIR)/fault/count.log
