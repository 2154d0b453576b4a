# Worst setup at SS and hold at FF of a level's final database under one SDC
source [file join [file dirname [info script]] .. flow lib session.tcl]
set ::clock_tree_built 1
load_stage final {ss ff}
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(HANDOFF_SPEF_SS)
read_spef -corner ff $::env(HANDOFF_SPEF_FF)

set setup [sta::worst_slack -max -corner ss]
set hold  [sta::worst_slack -min -corner ff]
set out [open $::env(HANDOFF_TIMING) w]
puts $out [format "%s setup_ss %.4f hold_ff %.4f" $flow(sdc) $setup $hold]
close $out
puts [format "%s: setup %.4f ps at SS, hold %.4f ps at FF" $flow(sdc) $setup $hold]
