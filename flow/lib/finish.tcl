# Fill, final checks, final database and netlist, parasitics and timing at every corner
source [file join [file dirname [info script]] session.tcl]
source $flow(lib)/report.tcl
set ::clock_tree_built 1
set routed_stage [expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : "5_2_route"}]
load_stage $routed_stage {ss tt ff}
set_propagated_clock [all_clocks]

# fill
filler_placement $fill_cells
global_connect
check_placement

# final checks
set antenna_violations [check_antennas -report_file $flow(reports)/6_antennas.rpt]
set drc_file $flow(reports)/6_route_drc.rpt
drt::check_drc -output_file $drc_file
if {$antenna_violations > 0 || [file size $drc_file] > 0} {
    error "the routed level has $antenna_violations antenna violations, and router DRC markers in $drc_file"
}

# The DEF is written before extraction, which drops the router's patches.
write_db  $flow(results)/final.odb
write_def $flow(results)/final.def
write_verilog -remove_cells $fill_cells $flow(results)/final.v

# parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
file mkdir $flow(results)/spef
set spef $flow(results)/spef/$design.spef
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
}

# timing at every corner
report_stage 6_final
set out [open $flow(reports)/6_final.corners w]
foreach corner {ss tt ff} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold  [sta::worst_slack -min -corner $corner]
    puts $out [format "%s setup_ps %.1f hold_ps %.1f" $corner $setup $hold]
    puts [format "%s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
close $out
report_wire_length -summary
