# HAND-OFF VIEWS
# Every view is built from the routed block into $(HANDOFF_DIR). The text views are committed in views/, and sign-off
# compares them with the ones built here; handoff-views copies them there after a change.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := ss tt ff
HANDOFF_TEXT := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).gds $(DESIGN).v $(DESIGN).spef $(HANDOFF_TEXT))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_DB := $(BUILD)/final/final.odb

# $(call handoff_session,SCRIPT,LOG,SETTINGS)
handoff_session = mkdir -p $(HANDOFF_DIR)/logs && RESULTS=$(abspath $(BUILD)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(3) \
	$(call run_layout,scripts/handoff_$(1).tcl,$(HANDOFF_DIR)/logs/$(2).log) > /dev/null || \
	{ grep -E 'ERROR|Error' $(HANDOFF_DIR)/logs/$(2).log | tail -20; exit 1; }

handoff_upper = $(shell printf '%s' '$(1)' | tr a-z A-Z)

.PHONY: handoff handoff-views handoff-check handoff-check-broken

handoff: scan-views $(HANDOFF_VIEWS)

handoff-views: handoff
	mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT)) views/

# LAYOUT AND NETLIST
# The GDS is the merged one that sign-off judges, and the netlist the one written with the routed database.
$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD)/final/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(BUILD)/final/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DB) scripts/handoff_lef.tcl flow/settings.tcl
	$(call handoff_session,lef,lef,HANDOFF_OUT=$(abspath $@))
	grep '^handoff lef' $(HANDOFF_DIR)/logs/lef.log

# PARASITICS
$(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_DB) scripts/handoff_spef.tcl flow/settings.tcl
	$(call handoff_session,spef,spef,HANDOFF_OUT=$(abspath $@))

# CONSTRAINTS
# Each mode's SDC is read on the routed block, so that the port budgets take their reference registers from the tree.
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(SDC_SHARED) $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DB) \
		scripts/handoff_sdc.tcl scripts/handoff_parasitics.tcl flow/settings.tcl
	$(call handoff_session,sdc,sdc_$*,HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $<) HANDOFF_OUT=$(abspath $@) \
		HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(DESIGN).spef))
	grep '^handoff sdc' $(HANDOFF_DIR)/logs/sdc_$*.log

# TIMING MODELS
# One session a corner writes a model of each mode, and a hold model of a mode with hold exceptions to internal pins;
# they are then merged into the corner's file, with the block's derates put into the delay arcs.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_SDC) $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DB) scripts/handoff_liberty.tcl \
		scripts/handoff_liberty.py scripts/handoff_parasitics.tcl flow/settings.tcl
	rm -f $(HANDOFF_DIR)/models/$(DESIGN)_$*_*.lib
	$(call handoff_session,liberty,liberty_$*,HANDOFF_CORNER=$(call handoff_upper,$*))
	grep '^handoff liberty' $(HANDOFF_DIR)/logs/liberty_$*.log || true
	python3 scripts/handoff_liberty.py --corner $(call handoff_upper,$*) \
		--conditions $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(call handoff_upper,$*)_nldm_220123.lib \
		--sdc $(HANDOFF_DIR)/$(DESIGN)_func.sdc \
		$(foreach mode,$(HANDOFF_MODES),--$(mode) $(HANDOFF_DIR)/models/$(DESIGN)_$*_$(mode).lib \
			$$(test -f $(HANDOFF_DIR)/models/$(DESIGN)_$*_$(mode)_hold.lib && \
			echo --$(mode)-hold $(HANDOFF_DIR)/models/$(DESIGN)_$*_$(mode)_hold.lib)) --out $@

# READ-BACK CHECK
# The routed block is timed in one session for each corner and mode, with that mode's hand-off SDC and its port
# budgets set to zero at the ports. Each mode's arcs of each corner's view are then timed alone in the same way, and
# must agree with it. The broken run changes one port's arcs in the SS and FF Liberty and passes only if the check
# fails on exactly that, at both corners.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_CHECK_RUNS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner)_$(mode)))
HANDOFF_FIGURES := $(foreach run,$(HANDOFF_CHECK_RUNS),$(HANDOFF_CHECK_DIR)/routed_$(run).txt)

$(HANDOFF_CHECK_DIR)/routed_%.txt: $(HANDOFF_SDC) $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DB) scripts/handoff_timing.tcl \
		scripts/handoff_commands.tcl scripts/handoff_parasitics.tcl flow/settings.tcl
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_session,timing,timing_$*,HANDOFF_CORNER=$(call handoff_upper,$(firstword $(subst _, ,$*))) \
		HANDOFF_MODE=$(lastword $(subst _, ,$*)) HANDOFF_CHECK_FIGURES=$(abspath $@) \
		HANDOFF_CHECK_SDC=$(abspath $(HANDOFF_CHECK_DIR))/check_$*.sdc)
	grep '^handoff timing' $(HANDOFF_DIR)/logs/timing_$*.log

# $(call handoff_check,VIEWS,LOG)
handoff_check = work=$(abspath $(basename $(2)))_timing && rm -rf $$work && mkdir -p $$work && \
	for run in $(HANDOFF_CHECK_RUNS); do \
		corner=$${run%_*} && mode=$${run\#*_} && \
		python3 scripts/handoff_liberty.py --select $(1)/$(DESIGN)_$$corner.lib $$mode --out $$work/view_$$run.lib \
			> $$work/view_$$run.log && \
		RESULTS=$(abspath $(BUILD)) HANDOFF_CHECK_WORK=$$work/view_$$run HANDOFF_VIEW_LIBERTY=$$work/view_$$run.lib \
		HANDOFF_CHECK_FIGURES=$(abspath $(HANDOFF_CHECK_DIR))/routed_$$run.txt \
		HANDOFF_CHECK_SDC=$(abspath $(HANDOFF_CHECK_DIR))/check_$$run.sdc HANDOFF_VIEW_FIGURES=$$work/view_$$run.txt \
		$(call run_layout,scripts/handoff_view_timing.tcl,$$work/view_timing_$$run.log) > /dev/null || \
		{ echo "handoff check: timing of the $$corner view in mode $$mode failed, see $$work"; exit 1; }; \
	done && \
	RESULTS=$(abspath $(BUILD)) HANDOFF_VIEWS=$(abspath $(1)) HANDOFF_CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) \
	HANDOFF_REFERENCE_NETLIST=$(abspath $(BUILD)/final/final.v) HANDOFF_CHECK_WORK=$$work \
	$(call run_layout,scripts/handoff_check.tcl,$(2)) > /dev/null

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_FIGURES) scripts/handoff_view_timing.tcl scripts/handoff_check.tcl
	$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/check.log) || \
		{ grep -E '^FAIL|^handoff check|Error' $(HANDOFF_CHECK_DIR)/check.log; exit 1; }
	grep -E '^PASS|^note|^handoff check' $(HANDOFF_CHECK_DIR)/check.log

handoff-check-broken: $(HANDOFF_VIEWS) $(HANDOFF_FIGURES)
	rm -rf $(HANDOFF_CHECK_DIR)/broken $(HANDOFF_CHECK_DIR)/broken.log
	mkdir -p $(HANDOFF_CHECK_DIR)/broken
	for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_CHECK_DIR)/broken/$$view; done
	for corner in ss ff; do \
		rm $(HANDOFF_CHECK_DIR)/broken/$(DESIGN)_$$corner.lib && \
		sed -f tests/cases/handoff_broken_arc.sed $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib > $(HANDOFF_CHECK_DIR)/broken/$(DESIGN)_$$corner.lib && \
		! cmp -s $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib $(HANDOFF_CHECK_DIR)/broken/$(DESIGN)_$$corner.lib || exit 1; \
	done
	! { $(call handoff_check,$(HANDOFF_CHECK_DIR)/broken,$(HANDOFF_CHECK_DIR)/broken.log); }
	grep -E '^FAIL liberty ss: func, .*req0_tvalid (setup|hold)' $(HANDOFF_CHECK_DIR)/broken.log
	grep -E '^FAIL liberty ff: func, .*req0_tvalid (setup|hold)' $(HANDOFF_CHECK_DIR)/broken.log
	! grep -E '^FAIL liberty tt' $(HANDOFF_CHECK_DIR)/broken.log
	grep '^handoff check: FAIL' $(HANDOFF_CHECK_DIR)/broken.log
