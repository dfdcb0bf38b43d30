# Post-route repair of the layout tool, sourced by flow/eco.tcl: hold in every loaded scene, setup
# to its margin, on extracted wires, with the detailed router run again after each round.
repair_routed_timing -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]]
