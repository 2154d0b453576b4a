# Abstract and timing view of a level at one corner, from the routed and extracted level
source [file join [file dirname [info script]] session.tcl]
set corner $::env(VIEW_CORNER)
set views  $flow(results)/views
set ::clock_tree_built 1
load_stage final $corner
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    read_spef $flow(results)/spef/$design.spef
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
