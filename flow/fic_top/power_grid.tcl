# Interconnect region top: static drop of each supply from its bumps, at the typical corner
source [file join [file dirname [info script]] .. lib session.tcl]
source $flow(level)/bumps.tcl
set ::clock_tree_built 1
load_liberty tt
read_db $flow(results)/final.odb
load_timing
set_propagated_clock [all_clocks]
read_spef $flow(results)/final_tt.spef

# The kit gives M8 and M9 no resistance. They take the figure of the layers below them, 0.401 ohm
# a square, which is 10 ohm a micron at their least width.
set_layer_rc -layer M8 -resistance 1.0E-02
set_layer_rc -layer M9 -resistance 1.0E-02

# peak workload
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
foreach tile [get_cells u_tile_*] {
    set_pdnsim_inst_power -inst [get_full_name $tile] -power $tile_power
}
report_power > $flow(reports)/final_tt.power.rpt

# Each bump feeds the straps under its pad
set report [open $flow(reports)/final_ir.rpt w]
foreach net {VDD_FAB VDD_AON VSS} {
    set volts [expr {$net eq "VSS" ? 0.0 : $supply_volts}]
    set sources $flow(results)/bumps_$net.vsrc
    set channel [open $sources w]
    foreach site [bump_sites] {
        lassign $site bump_net x y
        if {$bump_net eq $net} {
            puts $channel [format "%.3f, %.3f, %.1f, %.2f" $x $y $bump_pad $volts]
        }
    }
    close $channel
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $sources -voltage_file $flow(reports)/final_ir_$net.csv
    set worst 0.0
    set channel [open $flow(reports)/final_ir_$net.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $volts))}]
    }
    close $channel
    puts $report [format "%-8s worst drop %6.2f mV  %5.2f%% of %.2f V" $net [expr {$worst * 1000}] \
        [expr {100 * $worst / $supply_volts}] $supply_volts]
}
close $report
puts [read [set channel [open $flow(reports)/final_ir.rpt]]]
close $channel
