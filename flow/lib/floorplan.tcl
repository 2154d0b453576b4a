# Floorplan stage: outline, rows, tracks, the level's pins, taps and grid, scan swap
source [file join [file dirname [info script]] session.tcl]
load_netlist $flow(results)/synth.v ss

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit(tracks_file)
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow(level)/floorplan.tcl
source $flow(lib)/scan_swap.tcl

report_design_area
save_stage 2_floorplan
