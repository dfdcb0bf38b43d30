source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $results/final/final.odb
set ::clock_tree_built 1
source [file join $root flow timing.tcl]
load_test_modes
source [file join $root flow reports.tcl]

# EXTRACTION AND TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final/final.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
reload_modes
report_stage final_report final
source [file join $root scripts hold_share.tcl]
report_hold_share

# STATIC DROP
# The platform gives M8 and M9 no resistance; the bumps come from the power sources script.
foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss_func -vsrc $results/final/bumps_$net.csv \
        -voltage_file $results/final/voltage_$net.csv
}
