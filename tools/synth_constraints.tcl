# REGISTERS
# Every register keeps its RTL name and polarity, also constant and equal ones, so that the
# sign-off comparison with the RTL can pair the registers one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port delays count from the mean clock arrival at the registers, as sign-off times them, so the
# estimate gets no clock tree: ports and registers then see the same clock edge.
set_clock_latency 0 [all_clocks]

# CLOCK CELLS
# The clock gates, clock multiplexers and the reset bypass that the RTL places stay as written,
# also a gate whose enable turns out constant, because the constraints and the clock tree name
# their pins, and the reset must reach nothing but its synchronizer in functional mode.
set_dont_touch [get_cells -hierarchical {*.u_icg *.u_group_mux* *.u_reset_mux*}]
