# =============================================================================
# handoff.mk
# Hand-off views and reports of both levels and revisions
# =============================================================================

include flow/common.mk

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_THREADS   ?= 2
HANDOFF_OPENROAD  := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA       := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_REVISIONS := base eco eco3
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift
HANDOFF_PLATFORM  := flow/platform.tcl $(wildcard flow/procedures.tcl)

# -----------------------------------------------------------------------------
# Sources of each revision
# -----------------------------------------------------------------------------

# Levels of each revision, and the revision of the slice that its top is
# built on. ECO 3 changes the top alone, so its revision is ECO 2's top with
# ECO 3 on ECO 1's slice, whose folder is the ECO revision's.
HANDOFF_LEVELS_base := sae_slice sae_top
HANDOFF_LEVELS_eco  := sae_slice sae_top
HANDOFF_LEVELS_eco3 := sae_top
HANDOFF_SLICE_base  := base
HANDOFF_SLICE_eco   := eco
HANDOFF_SLICE_eco3  := eco

# Final databases, DEF, netlists, GDS and corner SPEF of each level
HANDOFF_sae_slice_base ?= $(BUILD)/sae_slice
HANDOFF_sae_top_base   ?= $(BUILD)/sae_top
HANDOFF_sae_slice_eco  ?= $(BUILD)/eco/sae_slice
HANDOFF_sae_top_eco    ?= $(BUILD)/eco/sae_top
HANDOFF_sae_top_eco3   ?= $(BUILD)/eco3/sae_top

# Sign-off results that hold the static IR drop of each final database
HANDOFF_SIGNOFF_sae_slice_base ?= $(BUILD)/signoff/sae_slice
HANDOFF_SIGNOFF_sae_top_base   ?= $(BUILD)/signoff/sae_top
HANDOFF_SIGNOFF_sae_slice_eco  ?= $(BUILD)/signoff/sae_slice_eco1
HANDOFF_SIGNOFF_sae_top_eco    ?= $(BUILD)/signoff/sae_top_eco2
HANDOFF_SIGNOFF_sae_top_eco3   ?= $(BUILD)/signoff/sae_top_eco3

# Activity of the sustained and idle windows on the final netlists, from
# scripts/idle_power.sh. The base revision's run is the idle power check's.
HANDOFF_ACTIVITY_base ?= $(BUILD)/idle_power
HANDOFF_ACTIVITY_eco  ?= $(HANDOFF_DIR)/activity_eco
HANDOFF_ACTIVITY_eco3 ?= $(HANDOFF_DIR)/activity_eco3
HANDOFF_POWER_BENCH   := scripts/idle_power.sh scripts/idle_power.tcl tb/sae_tb.sv sim/fakeregfile_128x64.sv \
                         $(wildcard tests/power/*.sv tests/power/*.cpp)

HANDOFF_SDC_sae_slice := constraints/sae_slice.sdc
HANDOFF_SDC_sae_top   := constraints/sae_top.sdc

.PHONY: handoff handoff-base handoff-eco handoff-eco3 handoff-check-fault

handoff: handoff-base handoff-eco handoff-eco3

# -----------------------------------------------------------------------------
# One level of one revision
# -----------------------------------------------------------------------------

# $(call handoff_level,level,revision)
define handoff_level
$(eval handoff_out := $(HANDOFF_DIR)/$(1)_$(2))
$(eval handoff_source := $(HANDOFF_$(1)_$(2)))

HANDOFF_FILES_$(1)_$(2) := \
    $(handoff_out)/$(1).gds $(handoff_out)/$(1).v $(handoff_out)/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)/$(1)_$(corner).spef $(handoff_out)/$(1)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(handoff_out)/$(1)_$(mode).sdc) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)/reports/timing_$(mode)_$(corner).txt)) \
    $(handoff_out)/reports/power_SS.txt $(handoff_out)/reports/power_TT.txt \
    $(handoff_out)/reports/ir.txt

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(handoff_out)/MANIFEST.txt
handoff-$(2): handoff-$(1)-$(2)

# The final stage writes the corner SPEFs beside its database, and no rule
# names them, so they are tied to the database here.
$(foreach corner,$(HANDOFF_CORNERS),$(handoff_source)/6_final_$(corner).spef): $(handoff_source)/6_final.odb ;

# Layout, netlist and parasitics are copied from the final stage.
$(handoff_out)/stamps/files: $(handoff_source)/6_final.gds $(handoff_source)/6_final.v \
        $(foreach corner,$(HANDOFF_CORNERS),$(handoff_source)/6_final_$(corner).spef) content-stamp
	$$(content_stamp)

$(handoff_out)/$(1).gds $(handoff_out)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)/$(1)_$(corner).spef) &: $(handoff_out)/stamps/files
	cp $(handoff_source)/6_final.gds $(handoff_out)/$(1).gds
	cp $(handoff_source)/6_final.v $(handoff_out)/$(1).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(handoff_source)/6_final_$(corner).spef $(handoff_out)/$(1)_$(corner).spef;)

# Static IR drop from the sign-off run on the same database
$(handoff_out)/stamps/ir: $(handoff_source)/6_final.odb $(HANDOFF_SIGNOFF_$(1)_$(2))/report.json \
        $(HANDOFF_SIGNOFF_$(1)_$(2))/ir/VDD.voltage.csv $(HANDOFF_SIGNOFF_$(1)_$(2))/ir/VSS.voltage.csv \
        scripts/handoff_ir.py content-stamp
	$$(content_stamp)

$(handoff_out)/reports/ir.txt: $(handoff_out)/stamps/ir
	$$(call run_stage,ir,$(handoff_out),$(PYTHON) scripts/handoff_ir.py --level $(1) --odb $(handoff_source)/6_final.odb \
	    --signoff $(HANDOFF_SIGNOFF_$(1)_$(2)) --out $(handoff_out)/reports)

$(handoff_out)/MANIFEST.txt: $$(HANDOFF_FILES_$(1)_$(2)) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --revision $(2) --folder $(handoff_out)
endef

# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------

# One corner and mode a session. The session at the slow corner also writes
# the mode's SDC.
# $(call handoff_timing,level,revision,corner,mode)
define handoff_timing
$(eval handoff_out := $(HANDOFF_DIR)/$(1)_$(2))
$(eval handoff_source := $(HANDOFF_$(1)_$(2)))
$(eval handoff_slice_lib := $(if $(filter sae_top,$(1)),$(HANDOFF_DIR)/sae_slice_$(HANDOFF_SLICE_$(2))/sae_slice_$(3).lib))
$(eval handoff_writes := timing $(if $(filter slow,$(3)),sdc))
$(eval handoff_outputs := $(handoff_out)/reports/timing_$(4)_$(3).txt \
    $(if $(filter slow,$(3)),$(handoff_out)/$(1)_$(4).sdc))

$(handoff_out)/stamps/$(4)_$(3): $(handoff_source)/6_final.odb $(handoff_source)/6_final_$(3).spef \
        $(HANDOFF_SDC_$(1)) $(handoff_slice_lib) scripts/handoff_corner.tcl $(HANDOFF_PLATFORM) $(SRAM_VIEW) \
        content-stamp
	$$(content_stamp)

$(handoff_outputs) &: $(handoff_out)/stamps/$(4)_$(3)
	$$(call run_stage,$(4)_$(3),$(handoff_out),env REPO_DIR=$(CURDIR) SRAM_LIB=$(SRAM_VIEW) LEVEL=$(1) \
	    CORNER=$(3) MODE=$(4) OUT_DIR=$(handoff_out) DB=$(handoff_source)/6_final.odb \
	    SPEF=$(handoff_source)/6_final_$(3).spef SDC=$(HANDOFF_SDC_$(1)) SLICE_LIB=$(handoff_slice_lib) \
	    WRITES="$(strip $(handoff_writes))" $(HANDOFF_OPENROAD) scripts/handoff_corner.tcl)
endef

# -----------------------------------------------------------------------------
# Top abstract and Liberty
# -----------------------------------------------------------------------------

# One corner a session in func. The AXI4-Lite ports are referred to core_clk
# in the model, because axi_clk is generated inside the block.
# $(call handoff_top_model,revision,corner)
define handoff_top_model
$(eval handoff_out := $(HANDOFF_DIR)/sae_top_$(1))
$(eval handoff_source := $(HANDOFF_sae_top_$(1)))
$(eval handoff_slice_lib := $(HANDOFF_DIR)/sae_slice_$(HANDOFF_SLICE_$(1))/sae_slice_$(2).lib)
$(eval handoff_writes := liberty $(if $(filter slow,$(2)),lef))

$(handoff_out)/stamps/model_$(2): $(handoff_source)/6_final.odb $(handoff_source)/6_final_$(2).spef \
        $(HANDOFF_SDC_sae_top) $(handoff_slice_lib) scripts/handoff_corner.tcl $(HANDOFF_PLATFORM) $(SRAM_VIEW) \
        content-stamp
	$$(content_stamp)

$(handoff_out)/sae_top_$(2).lib $(if $(filter slow,$(2)),$(handoff_out)/sae_top.lef) &: $(handoff_out)/stamps/model_$(2)
	$$(call run_stage,model_$(2),$(handoff_out),env REPO_DIR=$(CURDIR) SRAM_LIB=$(SRAM_VIEW) LEVEL=sae_top \
	    CORNER=$(2) MODE=func OUT_DIR=$(handoff_out) DB=$(handoff_source)/6_final.odb \
	    SPEF=$(handoff_source)/6_final_$(2).spef SDC=$(HANDOFF_SDC_sae_top) SLICE_LIB=$(handoff_slice_lib) \
	    MODEL_PORTS='axil_*' WRITES="$(strip $(handoff_writes))" $(HANDOFF_OPENROAD) scripts/handoff_corner.tcl)
endef

# -----------------------------------------------------------------------------
# Slice abstract and Liberty
# -----------------------------------------------------------------------------

# The slice's views are those that the top is built with, written by the
# flow's own view script from the final database and its SPEF.
# $(call handoff_slice_views,revision,corner)
define handoff_slice_views
$(eval handoff_out := $(HANDOFF_DIR)/sae_slice_$(1))
$(eval handoff_source := $(HANDOFF_sae_slice_$(1)))

$(handoff_out)/stamps/views_$(2): $(handoff_source)/6_final.odb $(handoff_source)/6_final_$(2).spef flow/slice_views.tcl $(HANDOFF_PLATFORM) \
        $(HANDOFF_SDC_sae_slice) $(SRAM_VIEW) content-stamp
	$$(content_stamp)

$(handoff_out)/sae_slice_$(2).lib $(if $(filter slow,$(2)),$(handoff_out)/sae_slice.lef) &: $(handoff_out)/stamps/views_$(2)
	@mkdir -p $(handoff_out)/views
	$$(call run_stage,views_$(2),$(handoff_out),env FLOW_DIR=flow VIEW_DIR=$(handoff_out)/views SLICE_DB=$(handoff_source)/6_final.odb \
	    SLICE_SDC=$(HANDOFF_SDC_sae_slice) SRAM_LIB=$(SRAM_VIEW) CLOCK_TREE_BUILT=1 CORNER=$(2) \
	    $(HANDOFF_OPENROAD) flow/slice_views.tcl)
	cp $(handoff_out)/views/sae_slice_$(2).lib $(handoff_out)/sae_slice_$(2).lib
	$(if $(filter slow,$(2)),cp $(handoff_out)/views/sae_slice.lef $(handoff_out)/sae_slice.lef)
endef

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The idle power check simulates the final netlists of the revision and
# writes the activity of both windows. It fails where idle power is over the
# specification's limit, and the hand-off stops with it. The base revision
# runs it on its default netlists, as make idle-power does.
# $(call handoff_simulation,revision)
define handoff_simulation
$(eval handoff_slice_source := $(HANDOFF_sae_slice_$(HANDOFF_SLICE_$(1))))
$(eval handoff_top_source := $(HANDOFF_sae_top_$(1)))
$(eval handoff_activity := $(HANDOFF_ACTIVITY_$(1)))

$(eval handoff_spefs := $(foreach corner,slow typical,$(handoff_top_source)/6_final_$(corner).spef $(handoff_slice_source)/6_final_$(corner).spef))

$(HANDOFF_DIR)/stamps/activity_$(1): $(handoff_top_source)/6_final.v $(handoff_slice_source)/6_final.v \
        $(handoff_spefs) $(HANDOFF_POWER_BENCH) content-stamp
	$$(content_stamp)

$(eval handoff_netlists := TOP_NETLIST=$(handoff_top_source)/6_final.v SLICE_NETLIST=$(handoff_slice_source)/6_final.v)

# The ECO revisions' simulations build their gate-level models in one folder
# (build/idle_power/model_custom), so they take a lock and run one at a time.
$(handoff_activity)/sustained.saif $(handoff_activity)/idle.saif &: $(HANDOFF_DIR)/stamps/activity_$(1)
	$(if $(filter base,$(1)),,mkdir -p build/idle_power && \
	    $(handoff_netlists) flock build/idle_power/model_custom.lock) bash scripts/idle_power.sh --out $(handoff_activity)
endef

# One session a corner reads both levels' netlists and both activity windows,
# and reports the engine, the top's own cells and each slice. A revision
# without a slice folder of its own keeps the slices' report in the top's
# logs, so that the folder of the slice that it shares stays as built.
# $(call handoff_power,revision,corner)
define handoff_power
$(eval handoff_slice_source := $(HANDOFF_sae_slice_$(HANDOFF_SLICE_$(1))))
$(eval handoff_top_source := $(HANDOFF_sae_top_$(1)))
$(eval handoff_activity := $(HANDOFF_ACTIVITY_$(1)))
$(eval handoff_spef_corner := $(if $(filter SS,$(2)),slow,typical))
$(eval handoff_out := $(HANDOFF_DIR)/sae_top_$(1))
$(eval handoff_slice_report := $(if $(filter sae_slice,$(HANDOFF_LEVELS_$(1))), \
    $(HANDOFF_DIR)/sae_slice_$(1)/reports/power_$(2).txt,$(handoff_out)/logs/power_slices_$(2).txt))

$(handoff_out)/stamps/power_$(2): $(handoff_top_source)/6_final.v $(handoff_slice_source)/6_final.v \
        $(handoff_top_source)/6_final_$(handoff_spef_corner).spef $(handoff_slice_source)/6_final_$(handoff_spef_corner).spef \
        $(handoff_activity)/sustained.saif $(handoff_activity)/idle.saif $(HANDOFF_SDC_sae_top) \
        scripts/handoff_power.tcl $(HANDOFF_PLATFORM) $(SRAM_VIEW) content-stamp
	$$(content_stamp)

$(handoff_out)/reports/power_$(2).txt $(handoff_slice_report) &: $(handoff_out)/stamps/power_$(2)
	@mkdir -p $(dir $(handoff_slice_report))
	$$(call run_stage,power_$(2),$(handoff_out),env REPO_DIR=$(CURDIR) SRAM_LIB=$(SRAM_VIEW) CORNER=$(2) \
	    LOG_DIR=$(handoff_out)/logs \
	    TOP_NETLIST=$(handoff_top_source)/6_final.v SLICE_NETLIST=$(handoff_slice_source)/6_final.v \
	    TOP_SPEF=$(handoff_top_source)/6_final_$(handoff_spef_corner).spef SLICE_SPEF=$(handoff_slice_source)/6_final_$(handoff_spef_corner).spef \
	    SUSTAINED_SAIF=$(handoff_activity)/sustained.saif IDLE_SAIF=$(handoff_activity)/idle.saif \
	    TOP_REPORT=$(handoff_out)/reports/power_$(2).txt SLICE_REPORT=$(handoff_slice_report) \
	    $(HANDOFF_STA) scripts/handoff_power.tcl)
endef

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

$(foreach revision,$(HANDOFF_REVISIONS), \
    $(foreach level,$(HANDOFF_LEVELS_$(revision)), \
        $(eval $(call handoff_level,$(level),$(revision))) \
        $(foreach corner,$(HANDOFF_CORNERS), \
            $(foreach mode,$(HANDOFF_MODES), \
                $(eval $(call handoff_timing,$(level),$(revision),$(corner),$(mode)))))) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(if $(filter sae_slice,$(HANDOFF_LEVELS_$(revision))), \
            $(eval $(call handoff_slice_views,$(revision),$(corner)))) \
        $(eval $(call handoff_top_model,$(revision),$(corner)))) \
    $(eval $(call handoff_simulation,$(revision))) \
    $(foreach corner,SS TT, \
        $(eval $(call handoff_power,$(revision),$(corner)))))

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# The manifest must refuse a copy of the built base slice folder with a
# report's estimate line removed, and one with a Liberty view missing. The IR
# report must refuse a sign-off run that judged another database.
handoff-check-fault: $(HANDOFF_DIR)/sae_slice_base/MANIFEST.txt
	@for fault in estimate missing; do \
	    if $(PYTHON) scripts/handoff_manifest.py --level sae_slice --revision base \
	            --folder $(HANDOFF_DIR)/sae_slice_base --fault $$fault; then \
	        echo "handoff_manifest passed the planted fault $$fault"; exit 1; \
	    fi; \
	done
	@if $(PYTHON) scripts/handoff_ir.py --level sae_slice --odb $(HANDOFF_sae_top_base)/6_final.odb \
	        --signoff $(HANDOFF_SIGNOFF_sae_slice_base) --out $(HANDOFF_DIR)/faults/ir_other_database; then \
	    echo "handoff_ir passed a sign-off run of another database"; exit 1; \
	fi
	@echo "handoff-check-fault: every planted fault failed as required"
