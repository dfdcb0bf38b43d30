source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $results/route/route.odb
set ::clock_tree_built 1
source [file join $root flow timing.tcl]
load_test_modes
source [file join $root flow reports.tcl]
file mkdir $results/eco

# ROUTED TIMING
# Hold in shift is repaired at global route on estimated wires, and scan paths between neighbours are short enough
# that the routed wires move them by tens of picoseconds. The repair is therefore done again on extracted wires.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
reload_modes
report_stage eco routed

# HOLD REPAIR
# The router's repair command re-extracts after each round and takes back a round that loses.
unset_dont_use $hold_cells
source $routed_repair_script
set_dont_use $hold_cells
check_placement

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage eco eco
check_antennas -report_file $results/eco/antenna.rpt
detailed_route -check_only -output_drc $results/eco/drc.rpt

# SAVE
write_db $results/eco/eco.odb
write_def $results/eco/eco.def
