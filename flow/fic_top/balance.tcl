# Clock balance of the top: spread of the tile clock pins, and port registers against the mean
# arrival of their clock. An arrival is taken midway between its early and late edge.

proc midway_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Registers of a clock that launch to an output port or capture from an input port
proc port_registers {clock} {
    set clock_pins [get_pins -quiet [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]]
    set inputs [get_ports -quiet [all_inputs -no_clocks]]
    set starts [get_fanout -from $inputs -endpoints_only -only_cells]
    set ends [get_fanin -to [all_outputs] -startpoints_only -only_cells]
    set port_cells [dict create]
    foreach cell [concat $starts $ends] {
        dict set port_cells [get_full_name $cell] 1
    }
    set result {}
    foreach pin $clock_pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $port_cells $name] && ![[[ord::get_db_block] findInst $name] isBlock]} {
            lappend result $pin
        }
    }
    return $result
}

proc report_clock_balance {file corner} {
    set out [open $file a]
    puts $out "corner $corner"
    foreach clock [lmap object [all_clocks] {get_name $object}] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            if {[$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set time [midway_arrival $pin]
            if {$time ne ""} {
                lappend arrivals $time
            }
        }
        if {[llength $arrivals] == 0} {
            puts $out [format "  %-8s no register arrivals" $clock]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set worst 0.0
        set worst_pin ""
        foreach pin [port_registers $clock] {
            set time [midway_arrival $pin]
            if {$time ne "" && abs($time - $mean) > $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_pin [get_full_name $pin]
            }
        }
        puts $out [format "  %-8s registers %5d  mean %6.1f ps  from %6.1f to %6.1f  port registers within %5.1f ps (%s)" \
            $clock [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            $worst $worst_pin]
        if {$clock ne "fab_clk"} {
            continue
        }
        set tile_pins [get_pins -quiet u_tile_*/fab_clk]
        set tile_arrivals [lmap pin $tile_pins {midway_arrival $pin}]
        set tile_mean [expr {[tcl::mathop::+ {*}$tile_arrivals] / [llength $tile_arrivals]}]
        puts $out [format "  %-8s tile clock pins %d  from %6.1f to %6.1f ps  spread %5.1f ps  %6.1f ps ahead of the mean" \
            $clock [llength $tile_pins] [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] \
            [expr {[tcl::mathfunc::max {*}$tile_arrivals] - [tcl::mathfunc::min {*}$tile_arrivals]}] \
            [expr {$mean - $tile_mean}]]
    }
    close $out
}
