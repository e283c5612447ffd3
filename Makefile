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

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS ?= cases-check check-shared check-shared-case mutant-proofs mutant-proofs-case xprop xprop-case scan-shift-case rc-correlation-case stage-margins-case check-floorplan-case power-units-case views-corners views-corners-case compact-views-corners bench gpl equivalence early check-floorplan compact-gpl compact-early compact-check-floorplan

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
