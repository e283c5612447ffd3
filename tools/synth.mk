# ============================================================================
#  synth.mk : technology set-up, synthesis, equivalence and early checks
# ============================================================================

DESIGN    ?= design.json
TECH      := $(BUILD)/tech
SYNTH     := $(BUILD)/synth
EQCHECK   := $(BUILD)/eqcheck
SYNTH_SDC ?= constraints/func.sdc
# Read after the functional constraints, by synthesis alone: the layout reads
# the functional constraints without it, from $(SYNTH)/$(TOP).sdc.
SYNTH_SDC_ADD ?= constraints/synthesis.sdc

# A key of the design description, or nothing if the file cannot be read
design_key = $(shell python3 -c 'import json,sys; v=json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(v) if isinstance(v,list) else v)' $(DESIGN) $(1) 2>/dev/null)

DESIGN_TOP := $(call design_key,top)
RTL_FILES  := $(call design_key,files)
SLOW_LIB   := $(TECH)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS  := $(foreach sram,$(SRAMS),$(TECH)/lib/$(sram)_TT_1p8V_25C.lib)
empty      :=
space      := $(empty) $(empty)
comma      := ,

.PHONY: techsetup synth eqcheck equivalence early

# ----------------------------------------------------------------------------
#  Technology set-up
# ----------------------------------------------------------------------------
techsetup: $(TECH)/setup.done

$(TECH)/setup.done: flow/tech/setup.tcl flow/tech/dont_use.txt flow/tech/clock_cells.txt
	mkdir -p $(TECH)
	tclsh flow/tech/setup.tcl $(TECH) $(SRAMS)
	find $(TECH) -type f ! -name "setup.done*" -print0 | sort -z | xargs -0 sha256sum > $@.new && mv $@.new $@

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH)/$(TOP).v

$(SYNTH)/$(TOP).v: $(TECH)/setup.done $(BLOCK_VIEWS)/views.done tools/synth.tcl $(DESIGN) $(RTL_FILES) $(wildcard constraints/*.sdc)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files read from $(DESIGN)" >&2; exit 1; }
	@test "$(DESIGN_TOP)" = "$(TOP)" || { echo "synth: $(DESIGN) names top '$(DESIGN_TOP)', not $(TOP)" >&2; exit 1; }
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)
	awk '/^source .*common\.sdc/ { while ((getline line < "constraints/common.sdc") > 0) print line; next } { print }' \
	    $(SYNTH_SDC) > $(SYNTH)/$(TOP).sdc
	cat $(SYNTH)/$(TOP).sdc $(SYNTH_SDC_ADD) > $(SYNTH)/$(TOP).synthesis.sdc
	gatesyn tools/synth.tcl top $(TOP) out $(SYNTH) tech $(TECH) sdc $(SYNTH)/$(TOP).synthesis.sdc \
	    macro_libs "$(SRAM_LIBS)" macro_lefs "$(foreach sram,$(SRAMS),$(BLOCK_VIEWS)/lef/$(sram).lef)" \
	    resets "$(BLOCK_RESETS)" \
	    dont_use flow/tech/dont_use.txt files "$(RTL_FILES)" > $(SYNTH)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH)/synth.log; echo "synth: failed, see $(SYNTH)/synth.log" >&2; exit 1; }
	@grep -E '^(Warning|Error)|FLOW-04[012]' $(SYNTH)/synth.log || true
	@! grep 'SDC-002' $(SYNTH)/synth.log | grep -v '^Warning: \[SDC-002\] tools/synth.tcl:' \
	    || { rm -f $@; echo "synth: a constraint was skipped, see $(SYNTH)/synth.log" >&2; exit 1; }
	@test -s $@ || { rm -f $@; echo "synth: no netlist written" >&2; exit 1; }

# ----------------------------------------------------------------------------
#  Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Scan outputs are
# taken off both sides, and scan is held off by the job's constants.
NETLIST ?= $(if $(wildcard $(BUILD)/pnr/6_global_place.v),$(BUILD)/pnr/6_global_place.v,$(SYNTH)/$(TOP).v)

equivalence: eqcheck

eqcheck: $(TECH)/setup.done
	@test -s $(NETLIST) || { echo "eqcheck: no netlist at $(NETLIST); run make synth" >&2; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "eqcheck: no RTL files read from $(DESIGN)" >&2; exit 1; }
	rm -rf $(EQCHECK)
	mkdir -p $(EQCHECK)/in
	cp $(SLOW_LIB) $(SRAM_LIBS) $(EQCHECK)/in/
	cp -r $(SYNTH)/hints $(EQCHECK)/in/hints
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) --remove-port $(SCAN_OUT_PORT) \
	    --findings $(EQCHECK)/in/ref.findings -o $(EQCHECK)/in/ref.v $(RTL_FILES) > $(EQCHECK)/ref.log 2>&1 \
	    || { cat $(EQCHECK)/ref.log; exit 1; }
	python3 tools/drop_port.py $(SCAN_OUT_PORT) $(NETLIST) $(EQCHECK)/in/netlist.v
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQCHECK)/in/ref.findings && golden_x=dont_care; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v']"; \
	  echo "  - ['in/netlist.v']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),'in/$(notdir $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(BLOCK_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$$(for port in $(SCAN_HOLD); do printf '%s: 0, ' $$port; done | sed 's/, $$//')}"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(THREADS)"; } > $(EQCHECK)/in/job.yaml
	cd $$(realpath $(EQCHECK)) && eqcheck --config in/job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -n 20 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: $(NETLIST) not proved equal to the RTL (exit $$status)" >&2; exit 1; fi
	@echo "eqcheck: $(NETLIST) proved equal to the RTL"

# ----------------------------------------------------------------------------
#  Equivalence proofs of mutants
# ----------------------------------------------------------------------------
# tests/mutants/mutants.json lists mutants of the sign-off draw that no bench
# can catch, each with the scope in which gatesyn and eqcheck prove it
# changes no output from a reset, and one change that must be found
# different. mutant-proofs-case runs that change as if it were equivalent,
# which must fail, or the check has gone blind.
MUTANT_LIST       ?= tests/mutants/mutants.json
MUTANT_PROOFS_OUT ?= $(BUILD)/mutant_proofs
MUTANT_CASE       ?= case
MUTANT_LIBS       := $(SLOW_LIB) $(SRAM_LIBS)

.PHONY: mutant-proofs mutant-proofs-case mutant-proofs-open
mutant-proofs: $(TECH)/setup.done
	rm -rf $(MUTANT_PROOFS_OUT)
	python3 scripts/mutant_copies.py $(DESIGN) $(MUTANT_LIST) $(MUTANT_PROOFS_OUT)
	python3 tools/mutant_proofs.py $(MUTANT_PROOFS_OUT) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	    --threads $(THREADS) > $(MUTANT_PROOFS_OUT)/summary.txt 2>&1; \
	    status=$$?; cat $(MUTANT_PROOFS_OUT)/summary.txt; exit $$status

# The open entries have had no answer yet; this runs them alone and fails
# until each is proved.
MUTANT_OPEN_BUDGET ?= 3000
mutant-proofs-open: $(TECH)/setup.done
	rm -rf $(MUTANT_PROOFS_OUT)_open
	python3 scripts/mutant_copies.py $(DESIGN) $(MUTANT_LIST) $(MUTANT_PROOFS_OUT)_open > /dev/null
	python3 tools/mutant_proofs.py $(MUTANT_PROOFS_OUT)_open $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	    --threads $(THREADS) --budget $(MUTANT_OPEN_BUDGET) --open

mutant-proofs-case: $(TECH)/setup.done
	rm -rf $(MUTANT_PROOFS_OUT)_case
	python3 scripts/mutant_copies.py $(DESIGN) $(MUTANT_LIST) $(MUTANT_PROOFS_OUT)_case > /dev/null
	@if python3 tools/mutant_proofs.py $(MUTANT_PROOFS_OUT)_case $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	        --threads $(THREADS) --only $(MUTANT_CASE) --expect equivalent; then \
	    echo "mutant-proofs-case: the changed output was taken for equivalent" >&2; exit 1; \
	else echo "mutant-proofs-case: the changed output was refused, as it must be"; fi

# ----------------------------------------------------------------------------
#  Early sign-off on a placed design
# ----------------------------------------------------------------------------
DEF ?= $(BUILD)/pnr/6_global_place.def

early: $(TECH)/setup.done
	@test -s $(DEF) || { echo "early: no layout at $(DEF)" >&2; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(DEF)
