source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $results/floorplan/floorplan.odb
source [file join $root flow timing.tcl]
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# SCAN SWAP
if {$scan_swap_script ne ""} {
    source $scan_swap_script
}

# FIRST GLOBAL PLACEMENT
# For the scan stitch, which orders the chains by location, and as the start of the timing-driven placement.
source [file join $root flow place_guides.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set fences [place_lane_fences $block [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
global_placement -density $place_density -random_seed $place_seed -skip_io
remove_lane_fences $fences
if {$scan_stitch_script ne ""} {
    source $scan_stitch_script
}

# PORT BUFFERS
# Every input meets one buffer, so that the outside driver sees a known load and the port's wire to the logic is
# timed. Synthesis drives most outputs from a buffer or an inverter of their own, but drives the ready and valid
# outputs that the port reset masks straight from a gate; those get a buffer, kept through repair, so that the outside
# load stays off the gate.
buffer_ports -inputs
foreach port [get_ports -filter "direction == output"] {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {$driver eq "" || [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    set buffer [insert_buffer -buffer_cell $output_buffer -load_pins $port -buffer_name output_buffer \
        -net_name output_buffered]
    set_dont_touch $buffer
}

# TIMING-DRIVEN GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -incremental -density $place_density -random_seed $place_seed \
    -routability_target_rc_metric $place_routing_target
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Against ideal clocks at SS, so that the tree starts from a placement that meets the period.
estimate_parasitics -placement
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

# REPORTS
file mkdir $results/place
estimate_parasitics -placement
source [file join $root flow reports.tcl]
report_stage place place

# SAVE
write_db $results/place/place.odb
write_def $results/place/place.def
write_verilog $results/place/place.v
