# Interconnect region top: global route with the tile links wired straight, and repair on the routes
source [file join [file dirname [info script]] .. lib session.tcl]
source $flow(lib)/report.tcl
source $flow(level)/links.tcl
set ::clock_tree_built 1
load_stage 4_cts {ss ff}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOOKS)/route_settings.tcl

# port buffers
buffer_ports -inputs -outputs
detailed_placement
check_placement

set_routing_layers -signal $signal_layers -clock $clock_layers

# tile links first, the rest around them
route_straight_links
global_route -verbose -congestion_report_file $flow(reports)/5_1_grt.congestion.rpt
report_link_jogs $flow(reports)/5_1_grt.links.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt_routed

# repair
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -verbose -end_incremental -congestion_report_file $flow(reports)/5_1_grt.congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
set jogs [report_link_jogs $flow(reports)/5_1_grt.links.rpt]
if {$jogs > 0} {
    error "$jogs straight tile links jog after global route"
}
save_stage 5_1_grt
