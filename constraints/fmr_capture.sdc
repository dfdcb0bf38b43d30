# CLOCKS
create_clock -name test_clk -period 2500 [get_ports test_clk]
# clk stays a clock port in test mode, where the group multiplexers deselect it.
create_clock -name clk -period 1000 [get_ports clk]

# All four groups pulse together for one high phase of test_clk every 10 ns.
create_generated_clock -name capture_clk_0 -source [get_ports test_clk] -edges {1 2 9} \
    [get_pins {u_test_clocks.u_group_gate0.u_icg/GCLK}]
create_generated_clock -name capture_clk_1 -source [get_ports test_clk] -edges {1 2 9} \
    [get_pins {u_test_clocks.u_group_gate1.u_icg/GCLK}]
create_generated_clock -name capture_clk_2 -source [get_ports test_clk] -edges {1 2 9} \
    [get_pins {u_test_clocks.u_group_gate2.u_icg/GCLK}]
create_generated_clock -name capture_clk_3 -source [get_ports test_clk] -edges {1 2 9} \
    [get_pins {u_test_clocks.u_group_gate3.u_icg/GCLK}]

# MODE
# Test mode: the group multiplexers pass the generated group clocks and deselect clk.
set_case_analysis 1 [get_ports test_mode]
# Capture: every flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fmr_common.sdc]

# SCAN CHAINS
# Chain c belongs to group c / 4.
# The references are kept for one reading of this file only, so that a second reading, once the layout tool has a
# scene for the mode, measures them again instead of keeping those of a reading that found no registers.
array unset chain_reference
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    foreach port [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]] {
        set clock [chain_clock $port capture_clk_[expr {$chain / 4}]]
        if {![info exists chain_reference($clock)]} {
            set chain_reference($clock) [at_mean_arrival $clock]
        }
        port_budget $chain_reference($clock) 4000 $port
    }
}

# FUNCTIONAL PORTS AND RESET
# The tester applies the inputs and reads the outputs around the capture pulse, which all groups
# share, and the reset synchronizer is bypassed in test mode.
set capture_reference [at_mean_arrival capture_clk_0]
port_budget $capture_reference 4000 [get_ports {req* cpl* egr* ack* rst_n}]
port_budget $test_clk_reference 1000 [get_ports {test_mode scan_en}]
