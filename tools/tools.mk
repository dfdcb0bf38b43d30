# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIV_TOOL := eqcheck
THREADS ?= 4

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(LAYOUT_TOOL) --version 2>/dev/null | head -1; $(EQUIV_TOOL) --version 2>/dev/null | head -1)

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Slow corner, RVT first and LVT beside it; SLVT is left out to keep its share of cells at zero.
SYNTH_VT := RVT LVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_NAMES := fakeram_32x46 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef

# Macros' Liberty goes last, because the first library sets the units.
SYNTH_LIBS := $(SYNTH_CELL_LIBS) $(MACRO_LIBS)

# Flops without a scan twin, latches, scan flops and clock gates are left to the scan step and the RTL.
# The weak cells are barred as in the kit's own flow.
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# SYNTHESIS
# $(call run_synth,TOP,RTL,SDC,OUTDIR)
# Synthesis reads a copy of the RTL, which the equivalence check later takes as its reference, so
# that both see the same text even while the sources are being edited.
run_synth = rm -rf $(4)/rtl && mkdir -p $(4)/rtl && cp $(2) $(4)/rtl/ && \
	SYNTH_TOP='$(1)' SYNTH_RTL='$(addprefix $(4)/rtl/,$(notdir $(2)))' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_WIRES='$(PLATFORM_DIR)/setRC.tcl' \
	SYNTH_THREADS='$(THREADS)' SYNTH_SDC_DIR='$(SIGNOFF_DIR)' TMPDIR=/tmp \
	$(SYNTH_TOOL) --run-record $(4)/synth.run.json tools/synth.tcl > $(4)/synth.log 2>&1 || \
	{ grep -v '^Warning' $(4)/synth.log | tail -30; exit 1; }

SYNTH_SCRIPTS := tools/synth.tcl tools/synth_setup.tcl tools/synth_constraints.tcl

# $(call run_unit_sizes,TOP,RTL,SDC,OUTDIR,FLAT_RESULTS)
# The same synthesis with the module borders kept, for the cells, registers and area of each unit under the top.
UNIT_SIZES_SCRIPT := tools/unit_sizes.tcl
run_unit_sizes = rm -rf $(4)/rtl && mkdir -p $(4)/rtl && cp $(2) $(4)/rtl/ && \
	SYNTH_TOP='$(1)' SYNTH_RTL='$(addprefix $(4)/rtl/,$(notdir $(2)))' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' SYNTH_MACROS='$(MACRO_NAMES)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_WIRES='$(PLATFORM_DIR)/setRC.tcl' \
	SYNTH_THREADS='$(THREADS)' SYNTH_SDC_DIR='$(SIGNOFF_DIR)' UNIT_ORDER='$(UNIT_ORDER)' UNIT_FLAT_RESULTS='$(5)' \
	TMPDIR=/tmp $(SYNTH_TOOL) $(UNIT_SIZES_SCRIPT) > $(4)/unit_sizes.log 2>&1 || \
	{ grep -v '^Warning' $(4)/unit_sizes.log | tail -30; exit 1; }

# EQUIVALENCE
# $(call run_equiv,TOP,RTL,NETLIST,STAGES,WORKDIR)
run_equiv = THREADS='$(THREADS)' SYNTH_TOOL='$(SYNTH_TOOL)' EQUIV_TOOL='$(EQUIV_TOOL)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' EQUIV_CLOCKS='$(EQUIV_CLOCKS)' EQUIV_RESETS='$(EQUIV_RESETS)' \
	EQUIV_REMOVED='$(EQUIV_REMOVED)' EQUIV_CONSTANTS='$(EQUIV_CONSTANTS)' EQUIV_BUDGET_S='$(EQUIV_BUDGET_S)' \
	sh tools/eqcheck/run.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)'

EQUIV_BUDGET_S ?= 3600

# LAYOUT
# $(call run_layout,SCRIPT,LOG)
ROUTED_REPAIR := tools/hooks/routed_repair.tcl
run_layout = env ROUTED_REPAIR=$(abspath $(ROUTED_REPAIR)) $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# SIMULATION
# The simulator's option that puts unpacked arrays into a VCD.
SIM_DUMP_ARRAYS := +vcd_arrays

# $(call run_sim,FILELIST,TOP,SEED)
run_sim = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# $(call run_sim_cells,FILELIST,TOP,SEED)
# For sources that hold the kit's cells: their models run without timing blocks, and the
# simulator keeps to the thread count.
run_sim_cells = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify -f $(1) --top $(2) --seed $(3)
