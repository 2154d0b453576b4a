# Clock tree, then setup repair at SS and hold repair at SS and FF
source [file join [file dirname [info script]] session.tcl]
source $flow(lib)/report.tcl
source $flow(lib)/spares.tcl
load_stage 3_3_place {ss ff}

source $flow(level)/clock.tcl
hold_spare_flops

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $flow(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $flow(reports)/4_cts.skew.rpt
report_stage 4_cts_tree

repair_timing -setup
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
