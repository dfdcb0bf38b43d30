# SHIFT-LOAD DROP
# The drop of each group's shift load, from the final layout, its parasitics and bumps and the scan groups. The broken
# run feeds VDD from its one bump at the block's origin, so the drop verdict itself must fail; the case file's source
# voltage has to equal IR_SUPPLY_VOLTS.
SHIFT_IR_DIR := $(BUILD)/shift_ir

shift_ir = RESULTS=$(abspath $(BUILD)) SHIFT_IR_VOLTS=$(IR_SUPPLY_VOLTS) \
	SHIFT_IR_REPORT=$(abspath $(SHIFT_IR_DIR))/$(1).rpt $(2) \
	$(call run_layout,scripts/shift_ir.tcl,$(SHIFT_IR_DIR)/$(1).log) > /dev/null

.PHONY: shift-ir shift-ir-broken vt-share vt-share-broken

shift-ir: $(BUILD)/final/final.odb $(BUILD)/final_report/final.rpt
	mkdir -p $(SHIFT_IR_DIR)
	$(call shift_ir,shift_ir,) || { grep -E '^shift ir|Error' $(SHIFT_IR_DIR)/shift_ir.log; exit 1; }
	sed -n '/^group/,$$p' $(SHIFT_IR_DIR)/shift_ir.rpt
	grep -q '^shift ir: PASS' $(SHIFT_IR_DIR)/shift_ir.log

shift-ir-broken: $(BUILD)/final/final.odb $(BUILD)/final_report/final.rpt
	mkdir -p $(SHIFT_IR_DIR)
	! $(call shift_ir,shift_ir_broken,SHIFT_IR_VDD_SOURCES=$(abspath tests/cases/shift_ir_broken.csv))
	grep '^shift ir: FAIL worst group' $(SHIFT_IR_DIR)/shift_ir_broken.log

# SLVT SHARE
# Standard cells of the final DEF by threshold voltage; the broken fragment holds too many SLVT cells.
vt_share = python3 scripts/vt_share.py $(1) --lef $(MACRO_LEFS)

vt-share: $(BUILD)/final/final.def
	$(call vt_share,$(BUILD)/final/final.def)

vt-share-broken:
	out=$$($(call vt_share,tests/cases/vt_share_broken.def)); status=$$?; printf '%s\n' "$$out"; \
	test $$status -eq 1 && printf '%s\n' "$$out" | grep -q '^vt share: FAIL slvt'
