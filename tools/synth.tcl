source [file join [file dirname [info script]] synth_setup.tcl]

# DESIGN
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)
source [file join [file dirname [info script]] synth_constraints.tcl]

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
