# CLOCKS
create_clock -name test_clk -period 2500 [get_ports test_clk]
# clk stays a clock port in test mode, where the group multiplexers deselect it.
create_clock -name clk -period 1000 [get_ports clk]

# Group g pulses for one high phase of test_clk every 10 ns, 2.5 g ns after the round starts.
create_generated_clock -name shift_clk_0 -source [get_ports test_clk] -edges {1 2 9} \
    [get_pins {u_test_clocks.u_group_gate0.u_icg/GCLK}]
create_generated_clock -name shift_clk_1 -source [get_ports test_clk] -edges {3 4 11} \
    [get_pins {u_test_clocks.u_group_gate1.u_icg/GCLK}]
create_generated_clock -name shift_clk_2 -source [get_ports test_clk] -edges {5 6 13} \
    [get_pins {u_test_clocks.u_group_gate2.u_icg/GCLK}]
create_generated_clock -name shift_clk_3 -source [get_ports test_clk] -edges {7 8 15} \
    [get_pins {u_test_clocks.u_group_gate3.u_icg/GCLK}]

# MODE
# Test mode: the group multiplexers pass the generated group clocks and deselect clk.
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fmr_common.sdc]

# SCAN CHAINS
# Chain c belongs to group c / 4.
# The references are kept for one reading of this file only, so that a second reading, once the layout tool has a
# scene for the mode, measures them again instead of keeping those of a reading that found no registers.
array unset chain_reference
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    foreach port [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]] {
        set clock [chain_clock $port shift_clk_[expr {$chain / 4}]]
        if {![info exists chain_reference($clock)]} {
            set chain_reference($clock) [at_mean_arrival $clock]
        }
        port_budget $chain_reference($clock) 4000 $port
    }
}

# FUNCTIONAL PORTS AND RESET
# The outputs change with the group that drives them and are timed against test_clk.
port_budget $test_clk_reference 1000 [get_ports {req* cpl* egr* ack* rst_n test_mode scan_en}]

# The tester holds the functional inputs and rst_n still while the chains shift, and scan_en = 1
# makes every flop take its scan input, so these inputs are bounded as asynchronous ones, within
# one shift period and without a hold check that would only cost hold buffers. The tester changes
# them only between shift operations, which start at least one shift period apart.
set held_inputs [get_ports -filter "direction == input" {req* cpl* egr* ack* rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs
