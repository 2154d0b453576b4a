# Interconnect region top: final database, DEF and netlist from the routed stage
source [file join [file dirname [info script]] .. lib session.tcl]
set ::clock_tree_built 1
load_stage $::env(FLOW_ROUTED) ss

global_connect
check_placement
# The supplies enter at the bumps, which are no pins of the block
foreach net {VDD_AON VDD_FAB VSS} {
    check_power_grid -net $net -dont_require_terminals
}
save_stage final
