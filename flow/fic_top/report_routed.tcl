# Interconnect region top: timing, clock balance and limits of the final stage at one corner, on
# extracted parasitics
source [file join [file dirname [info script]] .. lib session.tcl]
source $flow(lib)/report.tcl
source $flow(level)/balance.tcl
set corner $::env(REPORT_CORNER)
set ::clock_tree_built 1
load_liberty $corner
read_db $flow(results)/final.odb
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow(results)/final_$corner.spef

# The port budgets count from the tree's mean arrival, which needs the parasitics, so the
# constraints are read after the extraction. A load set after parasitics is timed wrongly until
# they are read again.
load_timing
set_propagated_clock [all_clocks]
read_spef $flow(results)/final_$corner.spef
report_stage final_$corner
file delete $flow(reports)/final_$corner.balance.rpt
report_clock_balance $flow(reports)/final_$corner.balance.rpt $corner
report_clock_skew > $flow(reports)/final_$corner.skew.rpt
puts [read [set channel [open $flow(reports)/final_$corner.balance.rpt]]]
close $channel

# worst setup and hold slack of each clock's endpoints
set out [open $flow(reports)/final_$corner.clocks.rpt w]
foreach delay {max min} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    dict for {clock slack} $worst {
        puts $out [format "%s %-8s %s %7.1f ps" $corner $clock [expr {$delay eq "max" ? "setup" : "hold "}] $slack]
    }
}
close $out
