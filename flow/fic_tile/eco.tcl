# Routing tile: repair on the extracted wires of the routed tile, and reroute of what it changed
source [file join [file dirname [info script]] .. lib session.tcl]
source $flow(lib)/report.tcl
source $flow(lib)/eco.tcl
set ::clock_tree_built 1
load_stage 5_2_route {ss ff}
set_propagated_clock [all_clocks]
set extraction_rules $kit(platform)/rcx_patterns.rules
source $::env(FLOW_HOOKS)/route_settings.tcl
set_max_transition $output_slew_limit [all_outputs]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow(reports)/5_3_eco.drc.rpt]

eco_stage 5_3_eco 5_2_route $route_options {} {}
report_stage 5_3_eco
save_stage 5_3_eco
