# ============================================================================
#  Makefile : Arbroath-SIC build, flow and sign-off entry points
# ============================================================================

TOP      := arbroath_sic
THREADS  ?= 4

# An empty VARIANT builds the block. VARIANT=compact builds the compact
# derivative, the same netlist in a smaller outline, in a build folder of its
# own.
VARIANT  ?=
BUILD    := build$(if $(VARIANT),/$(VARIANT))

export PDK_ROOT ?= /opt/pdk
export PDK      ?= sky130A

.PHONY: all
all: place

include block/block.mk
include $(sort $(wildcard tools/*.mk))

# ----------------------------------------------------------------------------
#  Function checks
# ----------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS    ?= 8

.PHONY: cases cases-check bench
cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	python3 model/gen_cases.py --check tests/cases

bench: techsetup
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

# The runs of the sign-off configurations' [[extra_bench]], which sign-off's
# bench check does not run. The bench is built in Verilator as that check
# builds it (--binary --timing), with the kit's cell models for the clock
# gates. A run passes only when its last line is BENCH PASS; a build or run
# that fails, or a missing log, fails the target.
BENCH_EXTRA_RUNS ?= stall frame_late frame_reject
BENCH_EXTRA_OUT  ?= $(BUILD)/bench_extra
BENCH_EXTRA_CELLS := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: bench-extra
bench-extra:
	@rm -rf $(BENCH_EXTRA_OUT) && mkdir -p $(BENCH_EXTRA_OUT)
	@files=$$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	    || { echo "bench-extra: cannot read design.json" >&2; exit 1; }; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --Mdir $(BENCH_EXTRA_OUT)/obj --top-module tb_arbroath_sic -o bench -j $(THREADS) \
	    -v $(BENCH_EXTRA_CELLS)/primitives.v -v $(BENCH_EXTRA_CELLS)/sky130_fd_sc_hd.v \
	    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
	    $$files > $(BENCH_EXTRA_OUT)/build.log 2>&1 \
	    || { tail -n 20 $(BENCH_EXTRA_OUT)/build.log; echo "bench-extra: the bench did not build" >&2; exit 1; }
	@fail=0; for run in $(BENCH_EXTRA_RUNS); do \
	  log=$(BENCH_EXTRA_OUT)/$$run.log; start=$$(date +%s.%N); \
	  $(BENCH_EXTRA_OUT)/obj/bench +verilator+seed+1 +test=$$run +period_ns=13.02 > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- \|^[[:space:]]*$$' $$log 2>/dev/null | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "bench-extra: $$run passed in $$seconds s: $$(grep '^run ' $$log)"; \
	  else \
	    echo "bench-extra: $$run FAILED (exit $$status): $${last:-no output}"; fail=$$((fail + 1)); \
	  fi; \
	done; \
	echo "bench-extra: $$fail of $(words $(BENCH_EXTRA_RUNS)) runs failed"; test $$fail -eq 0

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS ?= cases-check check-shared check-shared-case mutant-proofs mutant-proofs-case xprop xprop-case scan-shift-case rc-correlation-case stage-margins-case clock-targets-case check-floorplan-case power-units-case views-corners views-corners-case compact-views-corners bench bench-extra gpl equivalence early check-floorplan compact-gpl compact-early compact-check-floorplan

.PHONY: ci
ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "ci: step $$step FAILED"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# ----------------------------------------------------------------------------
#  Compact derivative
# ----------------------------------------------------------------------------
# compact-TARGET runs TARGET for the compact derivative, in build/compact.
# signoff-compact is its whole run from a clean checkout: layout, views,
# sign-off and the project's own checks.
.PHONY: signoff-compact
signoff-compact:
	$(MAKE) --no-print-directory VARIANT=compact signoff

compact-%:
	$(MAKE) --no-print-directory VARIANT=compact $*

# ----------------------------------------------------------------------------
#  Corner order of the timing models
# ----------------------------------------------------------------------------
# Every clock-to-output arc of the three models must grow from the fast to
# the slow corner: a fast model written with the slow library loaded would
# hide hold misses at the top. VIEWS_DIR defaults to the committed views.
VIEWS_DIR ?= $(VIEWS_COMMIT)

.PHONY: views-corners views-corners-case
views-corners:
	python3 scripts/check_view_corners.py $(VIEWS_DIR) --top $(TOP)

# The kept case gives the slow model as the fast one, which must be refused.
views-corners-case:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_view_corners.py --ff views/$(TOP)_ss_100C_1v60.lib \
	        --tt views/$(TOP)_tt_025C_1v80.lib --ss views/$(TOP)_ss_100C_1v60.lib \
	        > $(BUILD)/views_corners_case.log 2>&1; then \
	    cat $(BUILD)/views_corners_case.log; echo "views-corners-case: the slow model passed as the fast one" >&2; exit 1; \
	fi
	@tail -n 1 $(BUILD)/views_corners_case.log
	@grep -q '^view-corners: FAIL [0-9]* tables out of corner order' $(BUILD)/views_corners_case.log \
	    || { echo "views-corners-case: expected tables out of corner order" >&2; exit 1; }
	@echo "views-corners-case: the slow model given as the fast one was refused, as it must be"

# ----------------------------------------------------------------------------
#  Clock targets
# ----------------------------------------------------------------------------
# The kept report is the clock report of release 1.3's block, which misses
# both targets and must be refused.
.PHONY: clock-targets-case
clock-targets-case:
	@if python3 scripts/check_clock_targets.py tests/cases/clock_targets/release_1_3_block_clocks.rpt; then \
	    echo "clock-targets-case: a report that misses both targets passed" >&2; exit 1; \
	else echo "clock-targets-case: the report that misses both targets was refused, as it must be"; fi

# ----------------------------------------------------------------------------
#  Shared flow check
# ----------------------------------------------------------------------------
.PHONY: check-shared check-shared-case
check-shared:
	python3 scripts/check_shared.py

# The kept stage names a port and a macro, and must be refused for both.
check-shared-case:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_shared.py tests/cases/shared_flow/bad_stage.tcl > $(BUILD)/check_shared_case.log 2>&1; then \
	    cat $(BUILD)/check_shared_case.log; echo "check-shared-case: the bad stage passed" >&2; exit 1; \
	fi
	@cat $(BUILD)/check_shared_case.log
	@grep -q ': port ' $(BUILD)/check_shared_case.log && grep -q ': macro ' $(BUILD)/check_shared_case.log \
	    || { echo "check-shared-case: expected a port and a macro among the names" >&2; exit 1; }
	@echo "check-shared-case: the bad stage was refused, as it must be"
