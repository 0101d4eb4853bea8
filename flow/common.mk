# =============================================================================
# common.mk
# Content stamps and stage runner common to both flows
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
