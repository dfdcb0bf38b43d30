source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $results/cts/cts.odb
set ::clock_tree_built 1
source [file join $root flow timing.tcl]
source [file join $root flow reports.tcl]
file mkdir $results/route

# GLOBAL ROUTE
# Signals and clocks keep to M7 and below; M8 and M9 hold only the supply mesh. Overflow stops the run.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results/route/congestion.rpt
estimate_parasitics -global_routing
reload_modes

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_timing -setup
load_test_modes
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage route global_route

# A comparison of layouts stops here, at global route with its repair, and keeps the database for its pictures.
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
    write_db $results/route/global_route.odb
    write_def $results/route/global_route.def
    exit
}

# ANTENNAS
repair_antennas -jumper_only
check_antennas -report_file $results/route/antenna.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $results/route/antenna.rpt

# SAVE
write_db $results/route/route.odb
write_def $results/route/route.def
