# Interconnect region top: repair on the extracted wires of the routed top, and reroute of what it
# changed with the tile links kept straight
source [file join [file dirname [info script]] .. lib session.tcl]
source $flow(lib)/report.tcl
source $flow(lib)/eco.tcl
source $flow(level)/links.tcl
set ::clock_tree_built 1
load_stage 5_2_route {ss ff}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOOKS)/route_settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_options [list -output_drc $flow(reports)/5_3_eco.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_layer -verbose 1]
set links [llength [tile_links]]

# straight links that the reroute moved aside, as in the detailed route stage
proc straighten_after_route {options} {
    for {set round 0} {$round < 16 && [straighten_links] > 0} {incr round} {
        detailed_route {*}$options
        restore_links
    }
}

eco_stage 5_3_eco 5_2_route $route_options $filler_cells straighten_after_route
if {[llength [tile_links]] != $links} {
    error "the ECO left [llength [tile_links]] tile links of $links"
}
set jogs [report_link_jogs $flow(reports)/5_3_eco.links.rpt]
if {$jogs > 0} {
    error "$jogs straight tile links jog after the ECO"
}
report_stage 5_3_eco
save_stage 5_3_eco
