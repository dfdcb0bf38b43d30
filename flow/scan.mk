# SCAN CHECKS
# The report runs on the placed design, whose DEF and chain file the place stage writes. The shift simulation runs
# on the routed netlist from the hand-off views.
SCAN_DIR ?= $(BUILD)/scan
SCAN_SIM_DIR ?= $(SCAN_DIR)
SCAN_NETLIST ?= $(BUILD)/final/final.v
SCAN_DEF ?= $(BUILD)/place/place.def
SCAN_MODELS := $(sort $(wildcard models/*.sv))
SCAN_SEED ?= 1

# HAND-OFF VIEWS
# Chains and groups of the routed netlist for the test program. The copies in views/ are committed, and
# scan-views-copy refreshes them after a change.
SCAN_VIEWS_DIR ?= $(BUILD)/handoff
SCAN_CHAINS ?= $(SCAN_VIEWS_DIR)/$(DESIGN)_chains.txt
SCAN_GROUPS ?= $(SCAN_VIEWS_DIR)/$(DESIGN)_groups.txt

scan_shift_sim = python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --top $(DESIGN) \
	--chains $(SCAN_CHAINS) --groups $(SCAN_GROUPS) --models $(SCAN_MODELS) \
	--seed $(SCAN_SEED) --simulate '$(call run_sim_cells,{files},{top},{seed})'

scan_report = python3 scripts/scan_report.py --chains $(SCAN_DIR)/chains.txt --def $(SCAN_DEF)

.PHONY: scan-check scan-views scan-views-copy scan-sim scan-report scan-sim-broken scan-views-broken scan-report-broken

scan-check: scan-views scan-report scan-report-broken scan-sim scan-sim-broken scan-views-broken

scan-views:
	python3 scripts/scan_views.py --netlist $(SCAN_NETLIST) --top $(DESIGN) --sdc $(SDC_SHIFT) \
		--chains $(SCAN_VIEWS_DIR)/$(DESIGN)_chains.txt --groups $(SCAN_VIEWS_DIR)/$(DESIGN)_groups.txt

scan-views-copy: scan-views
	mkdir -p views
	cp $(SCAN_VIEWS_DIR)/$(DESIGN)_chains.txt $(SCAN_VIEWS_DIR)/$(DESIGN)_groups.txt views/

scan-sim:
	$(scan_shift_sim) --work $(SCAN_SIM_DIR)/sim

scan-report:
	$(scan_report)

# Each check must fail on its broken input.
scan-sim-broken:
	$(scan_shift_sim) --work $(SCAN_SIM_DIR)/sim_broken --patch tests/cases/scan_swapped_si.txt --expect-fail

scan-views-broken:
	$(scan_shift_sim) --work $(SCAN_SIM_DIR)/views_broken --chains-patch tests/cases/scan_views_swapped.txt --expect-fail

scan-report-broken:
	$(scan_report) --patch tests/cases/scan_crossed_chains.txt --expect-fail
