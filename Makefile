DESIGN := fmr
BUILD := build/$(DESIGN)
SIGNOFF_DIR := /opt/signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

include tools/tools.mk

# SOURCES
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SDC_CAPTURE := constraints/$(DESIGN)_capture.sdc
SDC_SHARED := constraints/$(DESIGN)_common.sdc

# STAGE STAMPS
# A stamp holds the hashes of a stage's inputs and its settings, and is rewritten only when they
# change, so a stage is redone after a change of content and not after a mere touch of a file.
# $(call stamp,FILES,SETTINGS) in the recipe of a stamp target that depends on FORCE. The new hashes go to a file
# named by the shell's process number, because parallel sub-makes (CI's layout targets) check the same stamp at once.
stamp = mkdir -p $(@D) && new=$@.new.$$$$ && { sha256sum $(1) && printf '%s\n' $(2); } > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

.PHONY: project-checks ci-function ci-layout ci-targets ci-early all synth equiv equiv-place equiv-broken early signoff model ci clean FORCE
all: synth

-include flow/flow.mk
-include flow/scan.mk
-include flow/checks.mk
-include flow/reset_x.mk
-include flow/handoff.mk

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: FORCE
	@$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SDC_SHARED) $(SYNTH_SCRIPTS),'$(TOOL_VERSIONS)' '$(SYNTH_LIBS)' '$(SYNTH_DONT_USE)')

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call run_synth,$(DESIGN),$(RTL_FILES),$(SDC_FUNC),$(BUILD))
	@tail -n +2 $(BUILD)/synth_results.txt

# EQUIVALENCE
# Both clocks are listed, both resets start the run, scan is held off, and the scan outputs,
# which the flow rewires, are left out of the comparison.
EQUIV_CLOCKS := clk test_clk
EQUIV_RESETS := rst_n test_rst_n
EQUIV_CONSTANTS := scan_en
EQUIV_REMOVED := scan_out
EQUIV_NETLIST ?= $(BUILD)/synth.v
PLACE_NETLIST ?= $(BUILD)/place/place.v
PLACE_DEF ?= $(BUILD)/place/place.def

SYNTH_RTL_COPY = $(addprefix $(BUILD)/rtl/,$(notdir $(RTL_FILES)))

equiv: $(BUILD)/synth.v
	$(call run_equiv,$(DESIGN),$(SYNTH_RTL_COPY),$(EQUIV_NETLIST),$(BUILD)/stages,$(BUILD)/equiv/$(basename $(notdir $(EQUIV_NETLIST))))

equiv-place: $(PLACE_NETLIST) $(BUILD)/synth.v
	$(call run_equiv,$(DESIGN),$(SYNTH_RTL_COPY),$(PLACE_NETLIST),$(BUILD)/stages,$(BUILD)/equiv/place)

# The check must find the fault of tests/cases/equiv_broken_cell.sed: exit 1, not merely no answer.
equiv-broken: $(BUILD)/synth.v
	mkdir -p $(BUILD)/equiv
	sed -f tests/cases/equiv_broken_cell.sed $(BUILD)/synth.v > $(BUILD)/equiv/broken.v
	status=0; $(call run_equiv,$(DESIGN),$(SYNTH_RTL_COPY),$(BUILD)/equiv/broken.v,$(BUILD)/stages,$(BUILD)/equiv/broken) || status=$$?; \
	test $$status -eq 1

# SIGN-OFF
# The early run judges the constraints on the placed database once it exists, else on the netlist.
EARLY_INPUT = $(if $(wildcard $(PLACE_DEF)),$(PLACE_DEF),$(BUILD)/synth.v)

early: $(BUILD)/synth.v
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out build/signoff-early -j $(THREADS)

# The hand-off views are built before the run, which compares the committed ones with them. The project's own
# checks run also where the sign-off command fails, and then the target fails. Release 1.0's run with three tools at a
# time ran out of memory on a 48 GB machine. Two at a time peaked at 18.2 GB of used memory on final-6 (signoff-7) and
# took 4 h 18 min, against 5 h 46 min and still unfinished at one (signoff-6), so the run keeps to two. The machine's
# used memory is sampled during the run and its peak printed. A release is 'make signoff SIGNOFF_ARGS=--release'.
SIGNOFF_JOBS ?= 2

signoff: final power-sources handoff
	status=0; sh scripts/memory_peak.sh $(BUILD)/signoff_memory.txt \
		signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

# PROJECT CHECKS
# The targets that sign-off does not measure, each with the broken input that it must fail on.
PROJECT_CHECKS := floorplan-check floorplan-check-broken hold-share hold-share-broken scan-check \
	reset-x reset-x-netlist reset-x-broken ir-loads ir-loads-broken vt-share vt-share-broken \
	handoff-check handoff-check-broken signoff-excerpt-broken spare-check spare-check-broken timer-compare-broken

project-checks:
	$(MAKE) $(PROJECT_CHECKS)

# MODELS
# The broken variants must each find their fault, and then the script exits 1.
model:
	bash murphi/run.sh
	status=0; bash murphi/run.sh --broken || status=$$?; test $$status -eq 1

# CONTINUOUS INTEGRATION
# The function checks need only the sources and run beside the flow. The flow runs through
# placement; the placed netlist must equal the RTL, and the placed design must hold the floorplan
# and scan targets and the constraints their limits.
CI_THREADS ?= 6

ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff-ci

ci-layout: place
	$(MAKE) -j 3 equiv-place ci-targets ci-early

ci-targets:
	$(MAKE) floorplan-check floorplan-check-broken scan-report scan-report-broken

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff-early -j $(CI_THREADS)

clean:
	rm -rf $(BUILD) build/signoff-early build/signoff/$(DESIGN)
