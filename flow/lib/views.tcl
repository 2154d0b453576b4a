# Abstract and timing view of a level at one corner, from the clock tree stage
source [file join [file dirname [info script]] session.tcl]
set corner $::env(VIEW_CORNER)
set views  $flow(results)/views
set ::clock_tree_built 1
load_stage 4_cts $corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef $views/$design.lef
}
