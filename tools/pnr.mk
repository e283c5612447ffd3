# ============================================================================
#  pnr.mk : layout stages from floorplan to detailed placement
# ============================================================================

PNR_OUT      ?= $(BUILD)/pnr
PNR_NETLIST  ?= $(BUILD)/synth/$(TOP).v
PNR_SDC      ?= $(BUILD)/synth/$(TOP).sdc
PNR_THREADS  ?= $(THREADS)
PNR_SEED     ?= 1
PNR_TOOL     ?= laypnr
PNR_PICTURE_TOOL ?= openroad

PNR_STAGES   := 1_floorplan 2_scan_swap 3_macros 4_pins 5_pdn 6_global_place 7_scan_stitch 8_detail_place

# The block's own part: its folders, searched in order for a stage script,
# and its settings files, read in order after the shared ones.
BLOCK_DIRS     ?= block
BLOCK_SETTINGS ?= block/settings.tcl

PNR_ENV      := PNR_BUILD=$(BUILD) PNR_BLOCK_DIR=$(firstword $(BLOCK_DIRS)) \
                PNR_OUT=$(PNR_OUT) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
                PNR_THREADS=$(PNR_THREADS) PNR_SEED=$(PNR_SEED)

# Files that every stage reads besides its own script. The run-time views of
# the kit and of the macros enter through the lists of their sums, which their
# set-up steps write: a wildcard here would be read before a clean build had
# made them, and the next make would rerun every stage.
PNR_COMMON   := flow/settings.tcl $(BLOCK_SETTINGS) $(wildcard flow/layer_rc.tcl) \
                $(BUILD)/tech/setup.done $(BUILD)/block/views.done

# 6_global_place runs flow/global_place.tcl, after the stage before it. The
# block's own stages (macros, pins, grid) stand in its folders.
pnr_name      = $(subst $(firstword $(subst _, ,$(1)))_,,$(1)).tcl
pnr_script    = $(firstword $(wildcard $(addsuffix /$(call pnr_name,$(1)),$(BLOCK_DIRS))) flow/$(call pnr_name,$(1)))
pnr_previous  = $(word $(1),x $(PNR_STAGES))

.PHONY: floorplan gpl place pictures check-floorplan check-floorplan-case FORCE

floorplan: $(PNR_OUT)/5_pdn.odb
gpl:       $(PNR_OUT)/6_global_place.odb
place:     $(PNR_OUT)/8_detail_place.odb

# ----------------------------------------------------------------------------
#  Restart by content
# ----------------------------------------------------------------------------
# Each stage keeps a sum of its script, the shared settings, the sum of the
# stage before and, for the first, the netlist and constraints. The sum file
# is rewritten only when it changes, so a stage reruns only when one of its
# inputs changed in content, and every later stage follows.
define pnr_stage
$(PNR_OUT)/$(1).sum: FORCE $(if $(filter 1_%,$(1)),$(PNR_NETLIST) $(BUILD)/tech/setup.done $(BUILD)/block/views.done,$(PNR_OUT)/$(call pnr_previous,$(2)).sum)
	@mkdir -p $(PNR_OUT)/logs
	@{ echo "$(PNR_ENV)"; \
	   cat $(call pnr_script,$(1)) $(PNR_COMMON) \
	       $(if $(filter 1_%,$(1)),$(PNR_NETLIST) $(PNR_SDC),$(PNR_OUT)/$(call pnr_previous,$(2)).sum); } \
	   | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_OUT)/$(1).odb: $(PNR_OUT)/$(1).sum $(if $(filter 1_%,$(1)),,| $(PNR_OUT)/$(call pnr_previous,$(2)).odb)
	@echo "pnr: $(1)"
	@start=$$$$(date +%s); \
	$(PNR_ENV) $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit \
	    $(call pnr_script,$(1)) > $(PNR_OUT)/logs/$(1).log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(PNR_OUT)/logs/$(1).log; echo "pnr: $(1) failed, see $(PNR_OUT)/logs/$(1).log" >&2; exit 1; }; \
	echo "pnr: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@test -s $$@ || { echo "pnr: $(1) wrote no database" >&2; exit 1; }
endef

$(foreach index,1 2 3 4 5 6 7 8,$(eval $(call pnr_stage,$(word $(index),$(PNR_STAGES)),$(index))))

FORCE:

# ----------------------------------------------------------------------------
#  Pictures
# ----------------------------------------------------------------------------
# The placer and router draw no pictures, so the DEF is drawn by OpenROAD's
# own viewer without a display.
pictures: $(PNR_OUT)/pictures/8_detail_place.png $(PNR_OUT)/pictures/8_detail_place_congestion.png

$(PNR_OUT)/pictures/%_congestion.png: $(PNR_OUT)/%.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PNR_PICTURE_STAGE=$* PNR_PICTURE=$@ PNR_PICTURE_CONGESTION=1 \
	    $(PNR_PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(PNR_OUT)/logs/picture_$*_congestion.log 2>&1 \
	    || { tail -n 20 $(PNR_OUT)/logs/picture_$*_congestion.log; exit 1; }
	@test -s $@

$(PNR_OUT)/pictures/%.png: $(PNR_OUT)/%.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PNR_PICTURE_STAGE=$* PNR_PICTURE=$@ \
	    $(PNR_PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(PNR_OUT)/logs/picture_$*.log 2>&1 \
	    || { tail -n 20 $(PNR_OUT)/logs/picture_$*.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
#  Floorplan and scan check
# ----------------------------------------------------------------------------
# FLOORPLAN_DEF names another stage's layout, and FLOORPLAN_CHAINS a report
# of the chains traced in it for the scan shift; sign-off gives the final one.
FLOORPLAN_DEF    ?= $(PNR_OUT)/8_detail_place.def
FLOORPLAN_CHAINS ?=

check-floorplan: $(PNR_OUT)/8_detail_place.odb
	python3 scripts/check_floorplan.py $(addprefix --settings ,flow/settings.tcl $(BLOCK_SETTINGS)) \
	    --build $(BUILD) $(if $(FLOORPLAN_CHAINS),--chain-report $(FLOORPLAN_CHAINS)) $(FLOORPLAN_DEF)

# The kept bad case must be refused, or the check has gone blind.
check-floorplan-case:
	@if python3 scripts/check_floorplan.py tests/cases/bad_floorplan.def; then \
	    echo "check-floorplan-case: the bad floorplan passed" >&2; exit 1; \
	else \
	    echo "check-floorplan-case: the bad floorplan was refused, as it must be"; \
	fi
