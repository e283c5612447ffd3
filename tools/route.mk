# ============================================================================
#  route.mk : clock tree, routing, final views, ECO and sign-off
# ============================================================================

# The router runs with four threads whatever THREADS says, so that run times
# and results compare between runs.
ROUTE_THREADS := 4
ROUTE_ENV     := $(subst PNR_THREADS=$(PNR_THREADS),PNR_THREADS=$(ROUTE_THREADS),$(PNR_ENV))
ROUTE_COMMON  := $(PNR_COMMON) flow/margins.tcl flow/tech/clock_cells.txt
GDS_TOOL      ?= klayout
SIGNOFF_OUT   ?= $(BUILD)/signoff/$(TOP)
FINAL         ?= 14_eco_final

.PHONY: cts groute route final eco signoff route-pictures

cts:    $(PNR_OUT)/9_cts.odb
groute: $(PNR_OUT)/10_global_route.odb
route:  $(PNR_OUT)/11_detail_route.odb
final:  $(PNR_OUT)/12_final.gds
eco:    $(PNR_OUT)/14_eco_final.gds

# ----------------------------------------------------------------------------
#  Stages
# ----------------------------------------------------------------------------
# As in pnr.mk, a stage's sum covers its script, the shared settings and the
# sum of the stage it reads, and is rewritten only when that content changes.
# Arguments: stage, script, stage read, extra inputs, extra environment.
define route_stage
$(PNR_OUT)/$(1).sum: FORCE $(PNR_OUT)/$(3).sum $(4)
	@mkdir -p $(PNR_OUT)/logs
	@for input in $(2) $(4); do test -s $$$$input || { echo "pnr: $(1): input $$$$input is missing" >&2; exit 1; }; done
	@{ echo "$(ROUTE_ENV) $(5)"; cat $(2) $(ROUTE_COMMON) $(4) $(PNR_OUT)/$(3).sum; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_OUT)/$(1).odb: $(PNR_OUT)/$(1).sum | $(PNR_OUT)/$(3).odb
	@echo "pnr: $(1)"
	@start=$$$$(date +%s); \
	$(ROUTE_ENV) $(5) $(PNR_TOOL) -threads $(ROUTE_THREADS) -no_init -exit \
	    $(2) > $(PNR_OUT)/logs/$(1).log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(PNR_OUT)/logs/$(1).log; echo "pnr: $(1) failed, see $(PNR_OUT)/logs/$(1).log" >&2; exit 1; }; \
	echo "pnr: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@test -s $$@ || { echo "pnr: $(1) wrote no database" >&2; exit 1; }
endef

# The ECO reads the final stage's own extraction, which equals sign-off's.
# Its sum covers those files, so they are made first: the final stage
# writes them.
ECO_SPEFS     := $(PNR_OUT)/12_final.max.spef $(PNR_OUT)/12_final.min.spef

$(ECO_SPEFS): $(PNR_OUT)/12_final.odb
	@test -s $@ || { echo "final: $@ was not written" >&2; exit 1; }

$(eval $(call route_stage,9_cts,flow/cts.tcl,8_detail_place,,))
$(eval $(call route_stage,10_global_route,flow/global_route.tcl,9_cts,,))
$(eval $(call route_stage,11_detail_route,flow/detail_route.tcl,10_global_route,,))
$(eval $(call route_stage,12_final,flow/finish.tcl,11_detail_route,,PNR_FINISH_FROM=11_detail_route PNR_FINISH_TO=12_final))
$(eval $(call route_stage,13_eco,flow/eco.tcl,12_final,$(ECO_SPEFS),PNR_ECO_FROM=12_final PNR_ECO_SPEF_DIR=$(PNR_OUT)))
$(eval $(call route_stage,14_eco_final,flow/finish.tcl,13_eco,,PNR_FINISH_FROM=13_eco PNR_FINISH_TO=14_eco_final))

# The final stages stream their GDS in the same run.
$(PNR_OUT)/%_final.gds: $(PNR_OUT)/%_final.odb
	@test -s $@ || { echo "final: $@ was not streamed" >&2; exit 1; }

# ----------------------------------------------------------------------------
#  Pictures
# ----------------------------------------------------------------------------
route-pictures: $(PNR_OUT)/pictures/9_cts.png $(PNR_OUT)/pictures/$(FINAL).png

# ----------------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off run, then the project's own checks on the same layout:
# layer RC correlation, stage margins, the clock trees and their targets,
# the floorplan and scan chains of the final layout, scan shift through the
# final netlist's chains as traced there, the reset X check, the survivors'
# proofs and the models' corner order. Every check runs whatever the ones
# before it gave, and the target fails at the end if any of them failed
# (in run SO17 the layer RC correlation stopped the target, and the checks
# after it had to be run by hand).
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# --record writes runs/signoff.csv from the run, to be committed after it.
SIGNOFF_FLAGS  ?=
# Cores of the sign-off run; the layout's thread counts stay as set above, so
# that the layout is the same whatever this is.
SIGNOFF_RUN_JOBS ?= $(ROUTE_THREADS)
SIGNOFF_SPEF   ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
TECH_LEF       := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

signoff: $(PNR_OUT)/$(FINAL).gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(PNR_OUT)/logs/signoff.log 2>&1; echo $$? > $(PNR_OUT)/logs/signoff.status
	@tail -n 40 $(PNR_OUT)/logs/signoff.log
	python3 scripts/rc_correlation.py --layer-rc flow/layer_rc.tcl --lef $(TECH_LEF) \
	    --def $(PNR_OUT)/$(FINAL).def --spef $(SIGNOFF_SPEF) \
	    --report $(PNR_OUT)/reports/rc_correlation.rpt \
	    > $(PNR_OUT)/logs/rc_correlation.log 2>&1; echo $$? > $(PNR_OUT)/logs/rc_correlation.status
	@cat $(PNR_OUT)/logs/rc_correlation.log
	python3 scripts/stage_margins --margins flow/margins.tcl \
	    --place $(PNR_OUT)/reports/8_detail_place_setup.rpt \
	    --cts $(PNR_OUT)/reports/9_cts_setup.rpt \
	    --routed $(PNR_OUT)/reports/$(FINAL)_setup.rpt \
	    > $(PNR_OUT)/logs/stage_margins.log 2>&1; echo $$? > $(PNR_OUT)/logs/stage_margins.status
	@cat $(PNR_OUT)/logs/stage_margins.log
	$(ROUTE_ENV) PNR_CLOCK_STAGE=$(FINAL) $(PNR_TOOL) -threads $(ROUTE_THREADS) -no_init -exit \
	    scripts/clock_report.tcl > $(PNR_OUT)/logs/clock_report.log 2>&1 \
	    || { tail -n 20 $(PNR_OUT)/logs/clock_report.log; exit 1; }
	@cat $(PNR_OUT)/reports/$(FINAL)_clocks.rpt
	python3 scripts/check_clock_targets.py $(PNR_OUT)/reports/$(FINAL)_clocks.rpt \
	    > $(PNR_OUT)/logs/clock_targets.log 2>&1; echo $$? > $(PNR_OUT)/logs/clock_targets.status
	@cat $(PNR_OUT)/logs/clock_targets.log
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(PNR_OUT)/$(FINAL).def \
	    FLOORPLAN_CHAINS=$(PNR_OUT)/reports/$(FINAL)_scan_chains.rpt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PNR_OUT)/$(FINAL).v \
	    SCAN_REPORT=$(PNR_OUT)/reports/$(FINAL)_scan_chains.rpt
	$(MAKE) --no-print-directory xprop mutant-proofs views-corners VIEWS_DIR=$(VIEWS_OUT)
	@test "$$(cat $(PNR_OUT)/logs/rc_correlation.status)" = 0 || { echo "signoff: the layer RC correlation failed" >&2; exit 1; }
	@test "$$(cat $(PNR_OUT)/logs/stage_margins.status)" = 0 || { echo "signoff: a stage margin is missed" >&2; exit 1; }
	@test "$$(cat $(PNR_OUT)/logs/clock_targets.status)" = 0 || { echo "signoff: the clock targets are missed" >&2; exit 1; }
	@test "$$(cat $(PNR_OUT)/logs/signoff.status)" = 0 || { echo "signoff: the sign-off run failed" >&2; exit 1; }

# ----------------------------------------------------------------------------
#  Layer RC fit
# ----------------------------------------------------------------------------
# Refits flow/layer_rc.tcl from the block's routed layouts, in its own
# outline and in the compact derivative's, and sign-off's extraction of each
# (make signoff and make signoff-compact first). The result is committed,
# and every placement stage of both then reruns.
FIT_BUILDS ?= build build/compact
.PHONY: fit-layer-rc rc-correlation-case stage-margins-case
fit-layer-rc:
	python3 scripts/fit_layer_rc.py --lef $(TECH_LEF) --out flow/layer_rc.tcl \
	    $(foreach b,$(FIT_BUILDS),--layout $(if $(findstring compact,$(b)),compact,block) \
	        $(b)/pnr/$(FINAL).def $(b)/signoff/$(TOP)/parasitics/ss_100C_1v60.spef)

# The kept bad inputs must be refused, or the checks have gone blind.
rc-correlation-case:
	@if python3 scripts/rc_correlation.py --layer-rc tests/cases/rc_correlation/layer_rc.tcl --lef $(TECH_LEF) \
	        --def tests/cases/rc_correlation/routed.def --spef tests/cases/rc_correlation/bad.spef; then \
	    echo "rc-correlation-case: the bad extraction passed" >&2; exit 1; \
	else echo "rc-correlation-case: the bad extraction was refused, as it must be"; fi

stage-margins-case:
	@if python3 scripts/stage_margins --margins flow/margins.tcl \
	        --place tests/cases/stage_margins/place_setup.rpt \
	        --cts tests/cases/stage_margins/cts_setup.rpt \
	        --routed tests/cases/stage_margins/routed_setup.rpt; then \
	    echo "stage-margins-case: the bad reports passed" >&2; exit 1; \
	else echo "stage-margins-case: the bad reports were refused, as it must be"; fi
