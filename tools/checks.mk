# ============================================================================
#  checks.mk : scan shift and reset X simulations
# ============================================================================

SIM           ?= poppy sim
SIM_SEED      ?= 1
SIM_THREADS   ?= 2
CELL_MODELS   := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS   := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v

# The kit's functional cell models with one unit of delay on every
# flip-flop, so that a clock gate or buffer in the netlist, which adds only
# delta cycles to the clock, cannot race the data.
CELL_SIM_ARGS := --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
                 -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
                 $(foreach model,$(SRAM_MODELS),-v $(model))

.PHONY: scan-shift scan-shift-case xprop xprop-case

# ----------------------------------------------------------------------------
#  Scan shift
# ----------------------------------------------------------------------------
SCAN_NETLIST  ?= $(BUILD)/pnr/8_detail_place.v
SCAN_REPORT   ?= $(dir $(SCAN_NETLIST))reports/scan_chains.rpt
SCAN_OUT      ?= $(BUILD)/scan_shift
SCAN_CASE_OUT ?= $(BUILD)/scan_shift_case

# $(1) netlist, $(2) stitch report, $(3) output folder
define scan_shift_run
	@test -s $(1) || { echo "scan-shift: no netlist at $(1); run make place" >&2; exit 1; }
	@rm -rf $(3) && mkdir -p $(3)
	tclsh scripts/scan_shift.tcl $(2) $(3)/lengths.f
	@start=$$(date +%s); \
	$(SIM) $(CELL_SIM_ARGS) $(1) tb/tb_scan_shift.sv --top tb_scan_shift --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    -f $(3)/lengths.f > $(3)/sim.log 2>&1; \
	status=$$?; \
	grep '^scan_shift:' $(3)/sim.log; \
	echo "scan-shift: $(1) simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
endef

scan-shift:
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_REPORT),$(SCAN_OUT))
	@grep -q '^scan_shift: 8 of 8 chains pass' $(SCAN_OUT)/sim.log \
	    || { echo "scan-shift: no pass line in $(SCAN_OUT)/sim.log" >&2; exit 1; }

# The kept netlist leaves the second flip-flop of chain 5 on the scan tie.
# Chain 5 must fail and no other, or the check has gone blind.
scan-shift-case:
	@if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=tests/cases/cut_scan_chain.v \
	        SCAN_REPORT=tests/cases/cut_scan_chain.rpt SCAN_OUT=$(SCAN_CASE_OUT); then \
	    echo "scan-shift-case: the cut chain passed" >&2; exit 1; \
	fi
	@test "$$(grep -c 'FAIL' $(SCAN_CASE_OUT)/sim.log)" = 1 \
	    && grep -q '^scan_shift: chain 5 .* FAIL' $(SCAN_CASE_OUT)/sim.log \
	    || { echo "scan-shift-case: expected chain 5 alone to fail, see $(SCAN_CASE_OUT)/sim.log" >&2; exit 1; }
	@echo "scan-shift-case: the cut chain was refused, as it must be"

# ----------------------------------------------------------------------------
#  Reset X check on the RTL
# ----------------------------------------------------------------------------
XPROP_OUT       ?= $(BUILD)/xprop
XPROP_CASE_OUT  ?= $(BUILD)/xprop_case
XPROP_CASE      ?= tests/cases/xprop_sym_valid_reset.patch

# $(1) output folder, $(2) patch for a broken copy or nothing
define xprop_run
	@rm -rf $(1) && mkdir -p $(1)
	tclsh scripts/xprop.tcl $(DESIGN) $(1) $(2)
	@start=$$(date +%s); \
	$(SIM) $(CELL_SIM_ARGS) -f $(1)/files.f tb/tb_xprop.sv --top tb_xprop --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep '^xprop:' $(1)/sim.log; \
	echo "xprop: simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
endef

xprop:
	$(call xprop_run,$(XPROP_OUT),)
	@grep -q '^xprop: every control output known' $(XPROP_OUT)/sim.log \
	    || { echo "xprop: no pass line in $(XPROP_OUT)/sim.log" >&2; exit 1; }

# The kept patch removes the reset of sym_valid, which then stays unknown.
xprop-case:
	@if $(MAKE) --no-print-directory xprop-case-run; then \
	    echo "xprop-case: the broken RTL passed" >&2; exit 1; \
	fi
	@grep -q '^xprop: sym_valid ' $(XPROP_CASE_OUT)/sim.log \
	    || { echo "xprop-case: expected sym_valid to be unknown, see $(XPROP_CASE_OUT)/sim.log" >&2; exit 1; }
	@echo "xprop-case: the broken RTL was refused, as it must be"

.PHONY: xprop-case-run
xprop-case-run:
	$(call xprop_run,$(XPROP_CASE_OUT),$(XPROP_CASE))
