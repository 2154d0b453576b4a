# Port buffers, global route with repair, detailed route and repair on extracted wires
source [file join [file dirname [info script]] session.tcl]
source $flow(lib)/report.tcl
set ::clock_tree_built 1
load_stage 4_cts {ss ff}
set_propagated_clock [all_clocks]
set extraction_rules $kit(platform)/rcx_patterns.rules
source $::env(FLOW_HOOKS)/route_settings.tcl

# port buffers
# An input port meets only a buffer, so that the link into it sees one pin
# and not the whole input select. The outputs are held to a slew limit of
# the flow's own, which sizes their drivers for the wire outside.
buffer_ports -inputs
set_max_transition $output_slew_limit [all_outputs]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $flow(reports)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route

# repair on global routes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $flow(reports)/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_repaired
save_stage 5_1_global

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow(reports)/5_2_route_drc.rpt
check_antennas -report_file $flow(reports)/5_2_antennas.rpt

# repair on extracted wires
source $::env(FLOW_HOOKS)/route_repair.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow(results)/5_2_route.spef
read_spef $flow(results)/5_2_route.spef
report_stage 5_2_route
report_wire_length -summary > $flow(reports)/5_2_wire_length.rpt
save_stage 5_2_route
