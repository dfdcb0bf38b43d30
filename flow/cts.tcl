source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $results/place/place.odb
source [file join $root flow timing.tcl]
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own and clock them ahead of the registers. Their clock
# pins, each behind its wrapper's clock gate, come off the nets for the build and are put back on the register tree
# after it. Each gate first grows to drive the pin and moves beside it, outside the halo, so that the SRAM is clocked
# one gate delay after the registers of its tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set gate [[$net getFirstOutput] getInst]
        $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
        set gate_width [[$gate getMaster] getWidth]
        set pin_box [$iterm getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
            set x [expr {[$macro_box xMin] - $halo - $gate_width}]
        } else {
            set x [expr {[$macro_box xMax] + $halo}]
        }
        $gate setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        lappend sram_clock_pins $iterm $net
        $iterm disconnect
    }
}
detailed_placement

# CLOCK TREE
# One build from clk makes the four group trees behind the clock muxes and balances them against each other. It is
# timed on M5 wires, whose resistance the platform's average overstates.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
foreach {iterm net} $sram_clock_pins {
    $iterm connect $net
}
estimate_parasitics -placement
report_clock_skew

# SETUP
# The port budgets count from the tree's mean latency, which the constraints read once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
reload_func_modes
repair_timing -setup
detailed_placement

# HOLD
# Func, shift and capture at FF. The delay cells, barred elsewhere, cost less area than buffers of the same delay.
load_test_modes
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# REPORTS
file mkdir $results/cts
estimate_parasitics -placement
source [file join $root flow reports.tcl]
report_stage cts cts
report_clock_latency
source [file join $root scripts hold_share.tcl]
report_hold_share

# SAVE
write_db $results/cts/cts.odb
write_def $results/cts/cts.def
