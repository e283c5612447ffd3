# ============================================================================
#  views.mk : hand-off views of the routed block
# ============================================================================

VIEWS_OUT        ?= $(BUILD)/views
VIEWS_FROM       ?= $(FINAL)
VIEWS_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES      := func shift
VIEWS_THREADS    := 4
VIEWS_CHECK_TOOL ?= openroad
VIEWS_ENV        := $(subst PNR_THREADS=$(PNR_THREADS),PNR_THREADS=$(VIEWS_THREADS),$(PNR_ENV)) \
                    PNR_VIEWS_OUT=$(VIEWS_OUT) PNR_VIEWS_FROM=$(VIEWS_FROM)

# Views small enough to commit; the GDS, netlists and SPEF stay in VIEWS_OUT.
VIEWS_COMMITTED  := $(TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib) \
                    $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc)

# The project's own layout is built first. A layout from elsewhere, given by
# PNR_OUT, is only read: its stages are never rerun from here.
VIEWS_LAYOUT     := $(if $(filter $(BUILD)/pnr,$(PNR_OUT)),$(PNR_OUT)/$(VIEWS_FROM).gds)
VIEWS_STAGE_SUM   = $(or $(wildcard $(PNR_OUT)/$(VIEWS_FROM).sum),$(PNR_OUT)/$(VIEWS_FROM).odb)

.PHONY: views views-update

views: $(VIEWS_OUT)/check.done $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(TOP)_$(mode).sdc)

# ----------------------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------------------
$(VIEWS_OUT)/$(TOP)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) scripts/handoff_sdc.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/handoff_sdc.tcl $< $@ $(TOP)

# ----------------------------------------------------------------------------
#  Layout views and models
# ----------------------------------------------------------------------------
# As for the layout stages, each sum covers the script, the shared settings,
# the environment and the sum of the stage read, and is rewritten only when
# that content changes. Arguments: name, script, extra inputs, environment.
define views_run
$(VIEWS_OUT)/$(1).sum: FORCE $(VIEWS_LAYOUT) $(3)
	@mkdir -p $(VIEWS_OUT)/logs
	@{ echo "$(VIEWS_ENV) $(4)"; cat $(2) $(PNR_COMMON) $(3) $(VIEWS_STAGE_SUM); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(VIEWS_OUT)/$(1).done: $(VIEWS_OUT)/$(1).sum
	@echo "views: $(1) from $(PNR_OUT)/$(VIEWS_FROM)"
	@start=$$$$(date +%s); \
	$(VIEWS_ENV) $(4) $(PNR_TOOL) -threads $(VIEWS_THREADS) -no_init -exit \
	    $(2) > $(VIEWS_OUT)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(VIEWS_OUT)/logs/$(1).log; echo "views: $(1) failed, see $(VIEWS_OUT)/logs/$(1).log" >&2; exit 1; }; \
	echo "views: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@touch $$@
endef

$(eval $(call views_run,layout,flow/views.tcl,,))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_run,timing_$(corner),flow/views_timing.tcl,$(VIEWS_OUT)/$(TOP)_func.sdc,PNR_VIEWS_CORNER=$(corner))))

# ----------------------------------------------------------------------------
#  Read-back check
# ----------------------------------------------------------------------------
# The abstract and the three models are read back by the open timer, and the
# pins are held to the edges and layers of the settings.
$(VIEWS_OUT)/check.done: flow/views_check.tcl flow/settings.tcl $(VIEWS_OUT)/layout.done \
                         $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/timing_$(corner).done)
	$(VIEWS_ENV) $(VIEWS_CHECK_TOOL) -no_init -exit flow/views_check.tcl > $(VIEWS_OUT)/logs/check.log 2>&1 \
	    || { grep 'views-check' $(VIEWS_OUT)/logs/check.log; exit 1; }
	@grep '^views-check:' $(VIEWS_OUT)/logs/check.log
	@touch $@

# ----------------------------------------------------------------------------
#  Committed copies
# ----------------------------------------------------------------------------
# Copies the small views into VIEWS_COMMIT, to be committed with the run
# that made them. Sign-off compares the two sets.
VIEWS_COMMIT     ?= views

views-update: views
	@mkdir -p $(VIEWS_COMMIT)
	cd $(VIEWS_OUT) && cp $(VIEWS_COMMITTED) $(CURDIR)/$(VIEWS_COMMIT)/
