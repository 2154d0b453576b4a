# Interconnect region top: fill, then detailed route on the global routes
source [file join [file dirname [info script]] .. lib session.tcl]
source $flow(lib)/report.tcl
source $flow(level)/links.tcl
set ::clock_tree_built 1
load_stage 5_1_grt {ss ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rows are filled ahead of the route, so that the decap cells' M1 is seen by the router.
filler_placement $filler_cells
global_connect
check_placement

set route_options [list -output_drc $flow(reports)/5_2_route.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_layer -verbose 1]
detailed_route {*}$route_options

# straight links that were moved aside
for {set round 0} {$round < 16 && [straighten_links] > 0} {incr round} {
    detailed_route {*}$route_options
    restore_links
}
set markers $flow(reports)/5_2_route.check.rpt
drt::check_drc -output_file $markers
if {[file size $markers] > 0} {
    error "the router's checker left markers in $markers"
}
set jogs [report_link_jogs $flow(reports)/5_2_route.links.rpt]
if {$jogs > 0} {
    error "$jogs straight tile links jog after detailed route"
}
save_stage 5_2_route
