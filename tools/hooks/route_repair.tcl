# laypnr: repair on extracted wires, with the level's hold margin, the kit's
# extraction rules and the detailed route's layer range for its reroutes
repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
