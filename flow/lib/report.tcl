# Stage report: timing, area, cells, threshold mix and utilization

# The level's hop: from its in tracks into its registers
proc report_hop {file} {
    global hop_inputs
    if {![info exists hop_inputs]} {
        return ""
    }
    set path [find_timing_paths -path_delay max -from [get_ports $hop_inputs] -to [all_registers -data_pins]]
    report_checks -path_delay max -from [get_ports $hop_inputs] -to [all_registers -data_pins] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $file.hop.rpt
    return [format %.1f [get_property $path slack]]
}

proc report_stage {stage} {
    global flow kit
    set block [ord::get_db_block]
    set file $flow(reports)/$stage

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $file.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $file.hold.rpt

    # worst path of each kind: into, inside and out of the level
    set registers [all_registers -data_pins]
    set launches  [all_registers -clock_pins]
    report_checks -path_delay max -from [all_inputs] -to $registers -format full_clock_expanded -digits 1 > $file.input.rpt
    report_checks -path_delay max -from $launches -to $registers -format full_clock_expanded -digits 1 > $file.internal.rpt
    report_checks -path_delay max -from $launches -to [all_outputs] -format full_clock_expanded -digits 1 > $file.output.rpt
    set hop [report_hop $file]

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.electrical.rpt
    report_cell_usage -verbose > $file.cells.rpt

    # logic cells by threshold flavour, physical cells apart
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create LVT 0 SLVT 0 RVT 0]
    set physical 0
    set logic_area 0.0
    set physical_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
            incr physical
            set physical_area [expr {$physical_area + $area}]
            continue
        }
        set logic_area [expr {$logic_area + $area}]
        foreach {flavour suffix} $kit(vt_suffix) {
            if {[string match *$suffix [$master getName]]} {
                dict incr counts $flavour
            }
        }
    }
    set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
    set cell_area [expr {$logic_area + $physical_area}]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set metrics [dict create \
        stage $stage \
        wns_ps [format %.1f [sta::worst_slack -max]] \
        tns_ps [format %.1f [sta::total_negative_slack -max]] \
        hold_ps [format %.1f [sta::worst_slack -min]] \
        hop_ps $hop \
        cells $cells \
        physical_cells $physical \
        slvt_cells [dict get $counts SLVT] \
        slvt_share [format %.3f [expr {double([dict get $counts SLVT]) / $cells}]] \
        logic_area_um2 [format %.1f $logic_area] \
        physical_area_um2 [format %.1f $physical_area] \
        core_area_um2 [format %.1f $core_area] \
        utilization [format %.3f [expr {$cell_area / $core_area}]]]
    set out [open $file.metrics w]
    dict for {key value} $metrics {
        puts $out "$key $value"
    }
    close $out
    puts "$stage: [dict map {key value} $metrics {set value}]"
}
