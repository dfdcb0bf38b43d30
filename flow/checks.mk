# STATIC DROP OF BOTH LOADS
# The functional peak takes the activity of an RTL run of the write workload, by the netlist's register names; the
# shift load switches half of each group's flops in its slot. Both are solved at TT 0.7 V and SS 0.63 V, at 1.0 and
# 1.25 times, and every row at 1.25 times must stay within 3%. The broken run feeds VDD from its one bump at
# (25, 25) um, so the drop verdict itself must fail.
IR_DIR := $(BUILD)/ir
IR_SIM_DIR := $(IR_DIR)/sim
IR_SIM_FILES = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v \
	$(sort $(wildcard models/*.sv)) $(SYNTH_RTL_COPY) tb/fmr_tb_pkg.sv tb/fmr_tb.sv tb/fmr_ir_dump_tb.sv

# The bench must pass, and every kept register must be found in the dump.
$(IR_DIR)/activity.tsv: $(BUILD)/synth.v tb/fmr_ir_dump_tb.sv scripts/ir_activity.py tb/fmr_tb.sv tb/fmr_tb_pkg.sv
	mkdir -p $(IR_SIM_DIR)
	printf '%s\n' $(abspath $(IR_SIM_FILES)) > $(IR_SIM_DIR)/files.f
	$(call run_sim_cells,$(IR_SIM_DIR)/files.f,fmr_ir_dump_tb,1) $(SIM_DUMP_ARRAYS) +test=write_workload \
		+dump=$(IR_SIM_DIR)/write_workload.vcd > $(IR_SIM_DIR)/sim.log 2>&1 || { tail -20 $(IR_SIM_DIR)/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(IR_SIM_DIR)/sim.log
	python3 scripts/ir_activity.py $(IR_SIM_DIR)/write_workload.vcd --log $(IR_SIM_DIR)/sim.log \
		--registers $(BUILD)/synth_registers.tsv --out $@

ir_loads = RESULTS=$(abspath $(BUILD)) IR_LOADS_DIR=$(abspath $(1)) IR_ACTIVITY=$(abspath $(IR_DIR))/activity.tsv $(2) \
	$(call run_layout,scripts/ir_loads.tcl,$(1)/ir_loads.log) > /dev/null

.PHONY: ir-loads ir-loads-broken vt-share vt-share-broken

# The maps are drawn whatever the verdict, for any run that got as far as the table.
ir-loads: $(BUILD)/final/final.odb $(BUILD)/final_report/final.rpt $(IR_DIR)/activity.tsv
	mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/maps.txt $(IR_DIR)/ir_map_*.png
	status=0; $(call ir_loads,$(IR_DIR),) || status=1; \
	if test -f $(IR_DIR)/maps.txt; then \
		python3 scripts/ir_map.py $(IR_DIR)/maps.txt --def $(BUILD)/final/final.def --out $(IR_DIR) || status=1; \
	else status=1; fi; \
	grep -E '^ir loads: FAIL' $(IR_DIR)/ir_loads.log; \
	test $$status -eq 0
	sed -n '/^load/,$$p' $(IR_DIR)/ir_loads.rpt
	grep -q '^ir loads: PASS' $(IR_DIR)/ir_loads.log

ir-loads-broken: $(BUILD)/final/final.odb $(BUILD)/final_report/final.rpt $(IR_DIR)/activity.tsv
	mkdir -p $(IR_DIR)/broken
	! $(call ir_loads,$(IR_DIR)/broken,IR_BUMPS_VDD=$(abspath tests/cases/ir_loads_broken.csv))
	grep '^ir loads: FAIL worst' $(IR_DIR)/broken/ir_loads.log

# SLVT SHARE
# Standard cells of the final DEF by threshold voltage; the broken fragment holds too many SLVT cells.
vt_share = python3 scripts/vt_share.py $(1) --lef $(MACRO_LEFS)

vt-share: $(BUILD)/final/final.def
	$(call vt_share,$(BUILD)/final/final.def)

vt-share-broken:
	out=$$($(call vt_share,tests/cases/vt_share_broken.def)); status=$$?; printf '%s\n' "$$out"; \
	test $$status -eq 1 && printf '%s\n' "$$out" | grep -q '^vt share: FAIL slvt'

# RUN RECORD EXCERPTS
# Worst paths and clock figures of a whole sign-off run, quoted from its reports for the run record. The broken case
# holds a truncated setup report and an end table with a slack that is not a number, so the excerpt must fail on both.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

.PHONY: signoff-excerpt signoff-excerpt-broken

signoff-excerpt:
	python3 scripts/signoff_excerpt.py $(SIGNOFF_OUT)

signoff-excerpt-broken:
	out=$$(python3 scripts/signoff_excerpt.py tests/cases/signoff_excerpt_broken 2>&1 >/dev/null); status=$$?; \
	printf '%s\n' "$$out"; test $$status -eq 1 && printf '%s\n' "$$out" | grep -q 'no data required time' && \
	printf '%s\n' "$$out" | grep -q 'is not a number'

# GDS COMPARISON
# Two GDS files must agree record by record, dates of the library and its structures aside. The broken case moves one
# shape of the top cell in a copy of the built GDS, so the comparison must fail on it.
GDS_A ?= $(BUILD)/final/final.gds
GDS_B ?= $(BUILD)/handoff/$(DESIGN).gds
GDS_COMPARE_DIR := $(BUILD)/gds_compare

.PHONY: gds-compare gds-compare-broken

gds-compare:
	python3 scripts/gds_compare.py $(GDS_A) $(GDS_B)

gds-compare-broken: $(BUILD)/final/final.gds
	python3 scripts/gds_compare.py --move tests/cases/gds_moved_shape.txt $< $(GDS_COMPARE_DIR)/moved.gds
	out=$$(python3 scripts/gds_compare.py $< $(GDS_COMPARE_DIR)/moved.gds); status=$$?; printf '%s\n' "$$out"; \
	rm -f $(GDS_COMPARE_DIR)/moved.gds; \
	test $$status -eq 1 && printf '%s\n' "$$out" | grep -q '^gds compare: FAIL first difference'

# SPARE CELLS
# The list of spare cells from the routed DEF and the hand-off netlist, which must agree on each spare's cell and
# place, with every input tied, every output open and no spare in a scan chain. spare-list-copy refreshes the
# committed copy in views/. The broken netlist has one spare's output wired to its tie net.
SPARE_LIST := $(BUILD)/handoff/$(DESIGN)_spares.csv
SPARE_RUN ?= $(if $(LAYOUT_RUN),$(LAYOUT_RUN),of this build)
spare_list = python3 scripts/spare_list.py --def $(BUILD)/final/final.def --settings flow/settings.tcl --lef $(CELL_LEFS) \
	--chains $(BUILD)/handoff/$(DESIGN)_chains.txt --run '$(SPARE_RUN)'

.PHONY: spare-check spare-check-broken spare-list-copy

spare-check: $(BUILD)/handoff/$(DESIGN).v $(BUILD)/final/final.def
	$(spare_list) --netlist $(BUILD)/handoff/$(DESIGN).v --out $(SPARE_LIST)

spare-list-copy: spare-check
	@$(layout_run_named)
	mkdir -p views
	cp $(SPARE_LIST) views/

spare-check-broken: $(BUILD)/handoff/$(DESIGN).v $(BUILD)/final/final.def
	mkdir -p $(BUILD)/spares_broken
	sed -f tests/cases/spares_broken.sed $(BUILD)/handoff/$(DESIGN).v > $(BUILD)/spares_broken/$(DESIGN).v
	! cmp -s $(BUILD)/handoff/$(DESIGN).v $(BUILD)/spares_broken/$(DESIGN).v
	out=$$($(spare_list) --netlist $(BUILD)/spares_broken/$(DESIGN).v --out $(BUILD)/spares_broken/spares.csv 2>&1); \
	status=$$?; printf '%s\n' "$$out"; test $$status -eq 1 && printf '%s\n' "$$out" | grep -q '^spare list: FAIL: output'

# FLOW TIMER AGAINST SIGN-OFF
# The final report's session times a layout, and the worst slack of each end is set beside sign-off's for the same
# mode and corner, by path class. TIMER_DB and TIMER_SIGNOFF name another layout and the sign-off timing folder of it.
# The broken case holds a flow slack that is not a number, a sign-off row without its startpoint and no sign-off table
# for func at FF, so the comparison must fail on all three.
TIMER_DB ?= $(BUILD)/final/final.odb
TIMER_SIGNOFF ?= build/signoff/$(DESIGN)/timing
TIMER_COMPARE_DIR = $(BUILD)/timer_compare/$(LAYOUT_RUN)
TIMER_COMPARE_BROKEN := tests/cases/timer_compare_broken

.PHONY: timer-compare timer-compare-broken

timer-compare:
	@$(layout_run_named)
	mkdir -p $(TIMER_COMPARE_DIR)
	TIMER_COMPARE_DB=$(abspath $(TIMER_DB)) TIMER_COMPARE_OUT=$(abspath $(TIMER_COMPARE_DIR))/flow.tsv \
		$(call run_layout,scripts/timer_compare.tcl,$(TIMER_COMPARE_DIR)/timer_compare.log) > /dev/null || \
		{ grep -E 'ERROR|FAIL' $(TIMER_COMPARE_DIR)/timer_compare.log | tail -20; exit 1; }
	grep '^timer compare' $(TIMER_COMPARE_DIR)/timer_compare.log
	python3 scripts/timer_compare.py $(TIMER_COMPARE_DIR)/flow.tsv $(TIMER_SIGNOFF) --run '$(LAYOUT_RUN)' \
		--scan-table $(TIMER_COMPARE_DIR)/scan_inputs.rst > $(TIMER_COMPARE_DIR)/classes.rst
	cat $(TIMER_COMPARE_DIR)/classes.rst $(TIMER_COMPARE_DIR)/scan_inputs.rst

timer-compare-broken:
	out=$$(python3 scripts/timer_compare.py $(TIMER_COMPARE_BROKEN)/flow.tsv $(TIMER_COMPARE_BROKEN)/timing \
		--run broken --scan-table /dev/null 2>&1 >/dev/null); status=$$?; printf '%s\n' "$$out"; \
	test $$status -eq 1 && printf '%s\n' "$$out" | grep -q "slack 'n/a' is not a number" && \
	printf '%s\n' "$$out" | grep -q 'a slack row of 6 fields' && \
	printf '%s\n' "$$out" | grep -q 'func/FF/sta.tsv: missing'
