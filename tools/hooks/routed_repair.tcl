# ROUTED REPAIR
# Hold is repaired in every loaded scene and setup to its margin, on extracted wires, with the
# detailed router run again after each round.
lassign [split $signal_layers -] bottom_layer top_layer
repair_routed_timing -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
