# Interconnect region top: global route with the tile links wired straight, and repair on the routes
source [file join [file dirname [info script]] .. lib session.tcl]
source $flow(lib)/report.tcl
source $flow(level)/links.tcl
set ::clock_tree_built 1
load_stage 4_cts {ss ff}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOOKS)/route_settings.tcl

# port buffers
# buffer_ports leaves the outputs that a kept clamp drives. Those get theirs here, with the clamp
# freed for the moment of the insertion.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"
        || ![[[$net getFirstOutput] getInst] isDoNotTouch]} {
        continue
    }
    set clamp [[$net getFirstOutput] getInst]
    set box [$bterm getBBox]
    set name [regsub -all {[][]} [$bterm getName] _]
    $clamp setDoNotTouch 0
    insert_buffer -buffer_cell [lindex $kit(buffer) 0] -net [$net getName] -buffer_name ${name}buffer \
        -net_name ${name}clamped -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    $clamp setDoNotTouch 1
}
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
repair_hold

# electrical repair buffers that no limit needs
source $::env(FLOW_HOOKS)/trial.tcl
source $flow(lib)/prune_buffers.tcl
lassign [prune_buffers $prune_prefixes $prune_slew $prune_setup_margin $hold_margin \
    $prune_held_ports] tried removed
puts "Buffer pruning: $removed of $tried electrical repair buffers taken out"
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
