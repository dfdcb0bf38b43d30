# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]

# MODE
# Functional mode: the group multiplexers pass clk and every flop takes its data input.
set_case_analysis 0 [get_ports test_mode]
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fmr_common.sdc]
set clk_reference [at_mean_arrival clk]

# REQUESTS AND COMPLETIONS
port_budget $clk_reference 400 [get_ports {req0_* req1_*}]
port_budget $clk_reference 400 [get_ports {cpl0_* cpl1_*}]

# EGRESS
port_budget $clk_reference 550 [get_ports {egr0_* egr1_* egr2_* egr3_*}]

# ACKS
port_budget $clk_reference 500 [get_ports {ack0_* ack1_* ack2_* ack3_*}]

# SCAN PORTS
# All chains run on clk in this mode.
port_budget $clk_reference 400 [get_ports {test_mode scan_en scan_in* scan_out*}]

# RESET
port_budget $clk_reference 400 [get_ports rst_n]
# rst_n is asynchronous to clk and reaches only the two-flop synchronizer, whose bypass is off in
# this mode, so its path is bounded by one clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
