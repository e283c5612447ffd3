# ============================================================================
#  power.mk : workload power of the routed block
# ============================================================================

POWER_OUT      ?= $(BUILD)/power_report
POWER_NETLIST  ?= $(PNR_OUT)/$(FINAL).v
POWER_THREADS   = $(ROUTE_THREADS)

# A key of the bench in the design description
bench_key = $(shell python3 -c 'import json,sys; v=json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(" ".join(v) if isinstance(v,list) else v)' $(DESIGN) $(1) 2>/dev/null)

.PHONY: power-report power-units-case

# poppy writes the activity of the whole run as SAIF, about 10 MB; a VCD of
# the same run would hold some 1.3 billion changes.
power-report:
	@test -s $(POWER_NETLIST) && test -s $(PNR_OUT)/$(FINAL).odb && test -s $(PNR_OUT)/$(FINAL).nom.spef \
	    || { echo "power-report: no routed layout $(PNR_OUT)/$(FINAL); run make eco" >&2; exit 1; }
	@rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)/logs
	@echo "power-report: workload on $(POWER_NETLIST)"
	@start=$$(date +%s); \
	$(SIM) $(CELL_SIM_ARGS) $(POWER_NETLIST) $(call bench_key,files) --top $(call bench_key,top) \
	    --seed $(SIM_SEED) --threads $(SIM_THREADS) +test=workload \
	    --activity $(POWER_OUT)/workload.saif --activity-scope $(call bench_key,top).dut \
	    > $(POWER_OUT)/logs/sim.log 2>&1 \
	    || { grep -v 'port without net type' $(POWER_OUT)/logs/sim.log | tail -n 20; echo "power-report: the workload failed" >&2; exit 1; }; \
	grep -q '^BENCH PASS' $(POWER_OUT)/logs/sim.log \
	    || { echo "power-report: no pass line in $(POWER_OUT)/logs/sim.log" >&2; exit 1; }; \
	echo "power-report: simulated in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(ROUTE_ENV) PNR_POWER_STAGE=$(FINAL) PNR_POWER_OUT=$(POWER_OUT) PNR_POWER_ACTIVITY=$(POWER_OUT)/workload.saif \
	    PNR_POWER_SCOPE=$(call bench_key,top)/dut $(PNR_TOOL) -threads $(POWER_THREADS) -no_init -exit \
	    flow/power_report.tcl > $(POWER_OUT)/logs/power_report.log 2>&1 \
	    || { tail -n 20 $(POWER_OUT)/logs/power_report.log; echo "power-report: see $(POWER_OUT)/logs/power_report.log" >&2; exit 1; }; \
	echo "power-report: power of $(FINAL) in $$(( $$(date +%s) - start )) s"
	python3 scripts/power_units.py $(POWER_OUT) --netlist $(POWER_NETLIST) \
	    > $(POWER_OUT)/power_units.rpt
	@cat $(POWER_OUT)/power_units.rpt

# The kept tables were cut short in the middle of a row, and must be refused.
power-units-case:
	@message=$$(python3 scripts/power_units.py tests/cases/power_units --netlist tests/cases/power_units/netlist.v 2>&1 >/dev/null); \
	status=$$?; echo "$$message"; \
	test $$status -ne 0 || { echo "power-units-case: the cut table passed" >&2; exit 1; }; \
	echo "$$message" | grep -q 'fields, expected 7' || { echo "power-units-case: expected the cut row to be named" >&2; exit 1; }; \
	echo "power-units-case: the cut table was refused, as it must be"
