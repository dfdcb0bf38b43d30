set out $::env(SYNTH_OUT)

# LIBRARIES
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRES)
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)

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

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_check_types > $out/synth_electrical.txt
write_register_record -flat $out/synth_registers.tsv
