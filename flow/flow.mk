# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own under $(BUILD)/STAGE. A stage is redone when
# the content of its inputs or the tool versions change; its stamp is taken after the stage before is up to date.
# LAYOUT_VARIANT names a file of settings that the stages read after their own, for a comparison of layouts.
LAYOUT_VARIANT ?=
LAYOUT_SETTINGS := flow/settings.tcl flow/timing.tcl flow/reports.tcl $(LAYOUT_VARIANT)
SCAN_SCRIPTS := flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_groups.tcl
LAYOUT_SDC := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(SDC_SHARED)
LAYOUT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_SETTINGS)
PLACE_INPUTS := $(BUILD)/floorplan/floorplan.odb flow/place.tcl flow/place_guides.tcl $(SCAN_SCRIPTS) $(LAYOUT_SDC) $(LAYOUT_SETTINGS)
CTS_INPUTS := $(BUILD)/place/place.odb flow/cts.tcl scripts/hold_share.tcl $(LAYOUT_SDC) $(LAYOUT_SETTINGS)
ROUTE_INPUTS := $(BUILD)/cts/cts.odb flow/route.tcl $(LAYOUT_SDC) $(LAYOUT_SETTINGS)
ECO_INPUTS := $(BUILD)/route/route.odb flow/eco.tcl $(ROUTED_REPAIR) $(LAYOUT_SDC) $(LAYOUT_SETTINGS)
FINAL_INPUTS := $(BUILD)/eco/eco.odb flow/final.tcl $(LAYOUT_SETTINGS)
FINAL_REPORT_INPUTS := $(BUILD)/final/final.odb flow/final_report.tcl scripts/hold_share.tcl scripts/power_sources.py \
	$(LAYOUT_SDC) $(LAYOUT_SETTINGS)

# $(call layout_stage,STAGE): runs flow/STAGE.tcl, keeping its log and its wall time and peak memory.
layout_stage = mkdir -p $(BUILD)/$(1) && \
	LAYOUT_VARIANT=$(abspath $(LAYOUT_VARIANT)) RESULTS=$(abspath $(BUILD)) /usr/bin/time -f '$(1): %e s wall, %M KB peak' -o $(BUILD)/$(1)/time.txt \
	$(call run_layout,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) > /dev/null || \
	{ grep -E 'ERROR|Error' $(BUILD)/$(1)/$(1).log | tail -20; exit 1; }; \
	cat $(BUILD)/$(1)/time.txt

.PHONY: power-sources macro-wires floorplan place cts global-route route eco final pictures gds run-pictures unit-sizes floorplan-table floorplan-check floorplan-check-broken hold-share hold-share-broken wire-classes

floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/place.odb $(BUILD)/pictures/place.png
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/final.odb $(BUILD)/final/final.gds $(BUILD)/pictures/final.png $(BUILD)/final_report/final.rpt
pictures: $(BUILD)/pictures/floorplan.png $(BUILD)/pictures/place.png $(BUILD)/pictures/final.png
gds: $(BUILD)/final/final.gds

$(BUILD)/floorplan/floorplan.stamp: FORCE $(BUILD)/synth.v
	@$(call stamp,$(FLOORPLAN_INPUTS),'$(TOOL_VERSIONS)')

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/floorplan.stamp
	$(call layout_stage,floorplan)

$(BUILD)/place/place.stamp: FORCE $(BUILD)/floorplan/floorplan.odb
	@$(call stamp,$(PLACE_INPUTS),'$(TOOL_VERSIONS)')

$(BUILD)/place/place.odb: $(BUILD)/place/place.stamp
	$(call layout_stage,place)

$(BUILD)/place/place.v $(BUILD)/place/place.def: $(BUILD)/place/place.odb

$(BUILD)/cts/cts.stamp: FORCE $(BUILD)/place/place.odb
	@$(call stamp,$(CTS_INPUTS),'$(TOOL_VERSIONS)')

$(BUILD)/cts/cts.odb: $(BUILD)/cts/cts.stamp
	$(call layout_stage,cts)

$(BUILD)/route/route.stamp: FORCE $(BUILD)/cts/cts.odb
	@$(call stamp,$(ROUTE_INPUTS),'$(TOOL_VERSIONS)')

$(BUILD)/route/route.odb: $(BUILD)/route/route.stamp
	$(call layout_stage,route)

# Global route and its repair alone, for a comparison of layouts: the edges over the reduced capacity before and after
# the repair, and the slack after it.
global-route: $(BUILD)/cts/cts.odb
	mkdir -p $(BUILD)/route
	GLOBAL_ROUTE_ONLY=1 LAYOUT_VARIANT=$(abspath $(LAYOUT_VARIANT)) RESULTS=$(abspath $(BUILD)) \
		$(call run_layout,flow/route.tcl,$(BUILD)/route/global_route.log) > /dev/null || \
		{ grep -E 'ERROR|Error' $(BUILD)/route/global_route.log | tail -20; exit 1; }
	grep -E 'GRT-9010|^global_route ' $(BUILD)/route/global_route.log

$(BUILD)/eco/eco.stamp: FORCE $(BUILD)/route/route.odb
	@$(call stamp,$(ECO_INPUTS),'$(TOOL_VERSIONS)')

$(BUILD)/eco/eco.odb: $(BUILD)/eco/eco.stamp
	$(call layout_stage,eco)

$(BUILD)/final/final.stamp: FORCE $(BUILD)/eco/eco.odb
	@$(call stamp,$(FINAL_INPUTS),'$(TOOL_VERSIONS)')

$(BUILD)/final/final.odb: $(BUILD)/final/final.stamp
	$(call layout_stage,final)

$(BUILD)/final/final.def $(BUILD)/final/final.v: $(BUILD)/final/final.odb

# The report of the final layout extracts it and times the drop from the bumps, whose feed points come first, from
# the grid. Their voltage is that of the SS corner, whose power the report reads.
IR_SUPPLY_VOLTS := 0.63

$(BUILD)/final_report/final_report.stamp: FORCE $(BUILD)/final/final.odb
	@$(call stamp,$(FINAL_REPORT_INPUTS),'$(TOOL_VERSIONS)')

$(BUILD)/final_report/final.rpt: $(BUILD)/final_report/final_report.stamp
	mkdir -p $(BUILD)/final_report
	python3 scripts/power_sources.py $(BUILD)/final/final.def --toml $(BUILD)/final/power_sources.toml \
		--vsrc $(BUILD)/final/bumps --volts $(IR_SUPPLY_VOLTS)
	$(call layout_stage,final_report)

# BUMP FEED POINTS
# Sign-off feeds the grid at the points under the bumps, which follow the routed straps, so they are written again
# into the sign-off configuration from the final DEF.
power-sources: $(BUILD)/final/final.odb
	python3 scripts/power_sources.py $(BUILD)/final/final.def --toml signoff/$(DESIGN).sources.toml

# GDS
# The kit's cells are merged into the routed DEF by their GDS; the fakeregfile has none.
$(BUILD)/final/final.gds: $(BUILD)/final/final.odb scripts/merge_gds.py
	GDS_DEF=$(BUILD)/final/final.def GDS_OUT=$@ GDS_LEFS='$(LAYOUT_LEFS)' \
	GDS_CELLS='$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds' \
	GDS_LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_ALLOW_EMPTY='fake.*' \
	klayout -zz -r scripts/merge_gds.py > $(BUILD)/final/merge_gds.log 2>&1 || { tail -20 $(BUILD)/final/merge_gds.log; exit 1; }

# PICTURES
# $(call layout_picture,DEF,PNG)
layout_picture = mkdir -p $(dir $(2)) && QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LAYOUT_LEFS)' PICTURE_DEF=$(1) \
	PICTURE_WIDTH=800 PICTURE_FILE=$(abspath $(2)) openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	> $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

$(BUILD)/pictures/floorplan.png: $(BUILD)/floorplan/floorplan.odb scripts/layout_picture.tcl
	$(call layout_picture,$(BUILD)/floorplan/floorplan.def,$@)

$(BUILD)/pictures/place.png: $(BUILD)/place/place.odb scripts/layout_picture.tcl
	$(call layout_picture,$(BUILD)/place/place.def,$@)

$(BUILD)/pictures/final.png: $(BUILD)/final/final.odb scripts/layout_picture.tcl
	$(call layout_picture,$(BUILD)/final/final.def,$@)

# The pictures for the documents read the layout that is there and never start a stage, so they name no stage's files
# as prerequisites. Each names the run it was read from, given as LAYOUT_RUN.
layout_run_named = test -n '$(LAYOUT_RUN)' || { echo 'name the layout run, as in LAYOUT_RUN=final-4'; exit 1; }
RUN_PICTURES := $(BUILD)/pictures/placement_units.png $(BUILD)/pictures/routed.png $(BUILD)/pictures/congestion.png

run-pictures: $(RUN_PICTURES)

# Placed cells by unit, with the macros, the keep-out and the pins, without wires.
$(BUILD)/pictures/placement_units.png: scripts/placement_picture.py FORCE
	@$(layout_run_named)
	mkdir -p $(dir $@)
	PICTURE_DEF=$(BUILD)/final/final.def PICTURE_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' PICTURE_FILE=$(abspath $@) \
		PICTURE_WIDTH=1100 PICTURE_RUN='$(LAYOUT_RUN)' klayout -zz -r scripts/placement_picture.py > $@.log 2>&1 || \
		{ tail -20 $@.log; exit 1; }

$(BUILD)/pictures/routed.png: scripts/layout_picture.tcl FORCE
	@$(layout_run_named)
	$(call layout_picture,$(BUILD)/final/final.def,$@)

# Global-route congestion from the guides that the route stage kept in its database.
$(BUILD)/pictures/congestion.png: scripts/congestion_map.tcl scripts/congestion_map.py flow/settings.tcl FORCE
	@$(layout_run_named)
	mkdir -p $(dir $@)
	CONGESTION_DB=$(BUILD)/route/route.odb CONGESTION_GUIDES=$(BUILD)/pictures/route.guide \
		$(call run_layout,scripts/congestion_map.tcl,$(BUILD)/pictures/route_guides.log) > /dev/null
	CONGESTION_DEF=$(BUILD)/route/route.def CONGESTION_GUIDES=$(BUILD)/pictures/route.guide \
		CONGESTION_REPORT=$(BUILD)/route/congestion.rpt CONGESTION_TECH_LEF=$(TECH_LEF) CONGESTION_MACRO_LEFS='$(MACRO_LEFS)' \
		CONGESTION_SETTINGS=flow/settings.tcl PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1100 PICTURE_RUN='$(LAYOUT_RUN)' \
		klayout -zz -r scripts/congestion_map.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# PLAN FIGURES
# The plan's tables of unit sizes and of the floorplan come from these targets. The unit sizes take a synthesis run of
# their own, with the module borders kept, and are compared with the flat run.
UNIT_ORDER := fmr_ingress fmr_range_table fmr_range_match fmr_placement fmr_replica_steer fmr_egress_xbar fmr_tracker \
	fmr_ack_route fmr_config fmr_test_clocks fmr_reset_sync

unit-sizes: $(BUILD)/plan/unit_sizes.rst

$(BUILD)/plan/unit_sizes.rst: $(BUILD)/synth_results.txt $(RTL_FILES) $(SDC_FUNC) $(SDC_SHARED) $(UNIT_SIZES_SCRIPT) $(SYNTH_SCRIPTS)
	mkdir -p $(BUILD)/plan/synth
	$(call run_unit_sizes,$(DESIGN),$(RTL_FILES),$(SDC_FUNC),$(BUILD)/plan/synth,$(BUILD)/synth_results.txt)
	{ printf '.. Generated by make unit-sizes from a synthesis run by units of the RTL at commit %s%s.\n\n' \
		"$$(git log -1 --format=%h -- rtl)" "$$(git status --porcelain -- rtl | grep -q . && echo ' with uncommitted changes')"; \
		cat $(BUILD)/plan/synth/unit_sizes.rst; } > $@

# The floorplan table, like the pictures, reads the final layout that is there.
floorplan-table: $(BUILD)/plan/floorplan.rst

$(BUILD)/plan/floorplan.rst: scripts/floorplan_table.py flow/settings.tcl FORCE
	@$(layout_run_named)
	mkdir -p $(dir $@)
	{ printf '.. Generated by make floorplan-table from the final DEF of run %s.\n\n' '$(LAYOUT_RUN)'; \
		python3 scripts/floorplan_table.py $(BUILD)/final/final.def --lef $(MACRO_LEFS) --settings flow/settings.tcl \
		--run '$(LAYOUT_RUN)'; } > $@.new
	mv -f $@.new $@

# CHECKS
# Each check must also fail on its broken input in tests/cases, and on nothing else: the log must hold its verdict.
floorplan_check = RESULTS=$(abspath $(BUILD)) CHECK_EDITS=$(2) \
	$(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/place/$(1).log) > /dev/null

floorplan-check: $(BUILD)/place/place.odb
	$(call floorplan_check,check_floorplan,) || { grep -E '^FAIL|Error' $(BUILD)/place/check_floorplan.log; exit 1; }
	grep '^floorplan check' $(BUILD)/place/check_floorplan.log

floorplan-check-broken: $(BUILD)/place/place.odb
	! $(call floorplan_check,check_floorplan_broken,tests/cases/floorplan_broken.tcl)
	grep -E '^FAIL|^floorplan check: FAIL' $(BUILD)/place/check_floorplan_broken.log

hold_share = RESULTS=$(abspath $(BUILD)) HOLD_SHARE_DB=$(BUILD)/final/final.odb CHECK_EDITS=$(2) \
	$(call run_layout,scripts/hold_share.tcl,$(BUILD)/final/$(1).log) > /dev/null

hold-share: $(BUILD)/final/final.odb
	$(call hold_share,hold_share,) || { grep -E '^hold share|Error' $(BUILD)/final/hold_share.log; exit 1; }
	grep '^hold share' $(BUILD)/final/hold_share.log

hold-share-broken: $(BUILD)/final/final.odb
	! $(call hold_share,hold_share_broken,tests/cases/hold_share_broken.tcl)
	grep '^hold share: FAIL' $(BUILD)/final/hold_share_broken.log

# ROUTED WIRE BY NET CLASS
# A report for the run records, not a check: routed length of clock, hold-buffer, register-output and logic nets.
wire-classes: $(BUILD)/final/final.odb
	WIRE_DB=$(BUILD)/final/final.odb $(call run_layout,scripts/wire_classes.tcl,$(BUILD)/final/wire_classes.log) > /dev/null
	grep '^wire classes' $(BUILD)/final/wire_classes.log

# Wires between each macro and each unit, counted on the floorplan's database, which holds the synthesized netlist.
macro-wires: $(BUILD)/plan/macro_wires.rst

$(BUILD)/plan/macro_wires.rst: $(BUILD)/floorplan/floorplan.odb scripts/macro_wires.tcl flow/place_guides.tcl
	mkdir -p $(dir $@)
	MACRO_WIRES_DB=$(abspath $<) MACRO_WIRES_OUT=$(abspath $@).new $(call run_layout,scripts/macro_wires.tcl,$(BUILD)/plan/macro_wires.log) > /dev/null
	grep -q '^macro wires: 10 macros' $(BUILD)/plan/macro_wires.log
	{ printf '.. Generated by make macro-wires from the synthesized netlist at commit %s.\n\n' "$$(git log -1 --format=%h -- rtl)"; \
		cat $@.new; } > $@ && rm -f $@.new
