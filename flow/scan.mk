# SCAN CHECKS
# Both run on the placed design, whose netlist, DEF and chain files the place stage writes.
SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/place/place.v
SCAN_DEF ?= $(BUILD)/place/place.def
SCAN_MODELS := $(sort $(wildcard models/*.sv))
SCAN_SEED ?= 1

scan_shift_sim = python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --top $(DESIGN) \
	--chains $(SCAN_DIR)/chains.txt --groups $(SCAN_DIR)/groups.txt --models $(SCAN_MODELS) \
	--seed $(SCAN_SEED) --simulate '$(call run_sim,{files},{top},{seed})'

scan_report = python3 scripts/scan_report.py --chains $(SCAN_DIR)/chains.txt --def $(SCAN_DEF)

.PHONY: scan-check scan-sim scan-report scan-sim-broken scan-report-broken

scan-check: scan-report scan-report-broken scan-sim scan-sim-broken

scan-sim:
	$(scan_shift_sim) --work $(SCAN_DIR)/sim

scan-report:
	$(scan_report)

# Each check must fail on its broken input.
scan-sim-broken:
	$(scan_shift_sim) --work $(SCAN_DIR)/sim_broken --patch tests/cases/scan_swapped_si.txt --expect-fail

scan-report-broken:
	$(scan_report) --patch tests/cases/scan_crossed_chains.txt --expect-fail
