# =============================================================================
# common.mk
# Stamps, stage runner, modes and kit views of both flows
# =============================================================================

.PHONY: content-stamp

# A stage reruns when the content of an input changes, never on a date alone.
# Its stamp lists the inputs' hashes and is rewritten only when one differs,
# so make sees a new date on the stamp exactly then.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out content-stamp,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Make variables that change a stage's result are kept in a stamp of their
# own, so that a new value reruns the stage like a changed source.
# $(call variable_stamp,assignments)
define variable_stamp
	@mkdir -p $(@D)
	@echo "$(1)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage logs to its own file and records its wall time beside its reports.
define run_stage
	@mkdir -p $(2)/logs $(2)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if ! $(3) > $(2)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(2)/logs/$(1).log; \
	    echo "flow: $(1) failed, see $(2)/logs/$(1).log"; \
	    exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(2)/reports/$(1)_time.txt
endef

content-stamp:

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# Stages up to the clock tree, routing and the final views time func. Repair
# after the tree and after routing, and the top's last report, time every
# mode given here in one session, each with its own clocks and port budgets.
REPAIR_MODES ?= func shift

# -----------------------------------------------------------------------------
# Kit views for pictures and streams
# -----------------------------------------------------------------------------

KIT_DIR        := $(FLOW_HOME)/platforms/asap7
KIT_LEF_DIR    := $(KIT_DIR)/lef
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

KIT_LEFS := \
    $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(KIT_LEF_DIR)/fakeregfile_128x64.lef

KIT_GDS := \
    $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
    $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
    $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Picture of a layout, drawn into the reports and copied beside the runs.
# $(call layout_picture,def,drawn png,copy,options,more LEFs)
define layout_picture
	@mkdir -p $(dir $(3))
	$(KLAYOUT_PYTHON) flow/layout_image.py $(1) $(2) $(4) $(foreach lef,$(KIT_LEFS) $(5),--lef $(lef))
	cp $(2) $(3)
endef

# The stream reads its LEFs relative to the DEF's folder, so the layer map is
# taken from a run-time copy of the kit's technology file written there.
# $(call klayout_tech,folder,more LEFs)
define klayout_tech
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(1) \
	    --lef-files $(KIT_LEFS) $(2)
endef

# The SRAM has no layout, so its cell stays empty in the stream.
# $(call stream_gds,design,folder,technology file,more GDS)
define stream_gds
	$(call run_stage,6_gds,$(2),env GDS_ALLOW_EMPTY='fakeregfile_128x64' \
	    klayout -zz -rd design_name=$(1) \
	    -rd in_def=$(2)/6_final.def \
	    -rd in_files="$(KIT_GDS) $(4)" \
	    -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(3) \
	    -rd out_file=$(2)/6_final.gds \
	    -rm $(FLOW_HOME)/util/def2stream.py)
endef
