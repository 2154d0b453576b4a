# Session set-up shared by every layout stage
set flow(lib)     [file dirname [file normalize [info script]]]
set flow(level)   $::env(FLOW_LEVEL_DIR)
set flow(results) $::env(FLOW_RESULTS)
set flow(reports) $::env(FLOW_REPORTS)
set flow(sdc)     $::env(FLOW_SDC)

source $flow(lib)/kit.tcl
source $flow(level)/setup.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $flow(reports)

# Liberty of one corner, or of several as named corners
proc load_liberty {corners} {
    if {[llength $corners] == 1} {
        foreach lib [kit_liberty $corners] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# A constraint whose query matches nothing is an error here, so the flow
# never runs on a silently dropped exception or delay.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [strict_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename $query {}
        rename strict_$query $query
    }
    if {$failed} {
        error "reading $sdc: $message"
    }
}

proc load_timing {} {
    global kit flow
    read_constraints $flow(sdc)
    source $kit(rc_file)
    set_dont_use $kit(dont_use)
}

proc load_netlist {netlist corners} {
    global design kit
    read_lef $kit(tech_lef)
    foreach lef $kit(cell_lefs) {
        read_lef $lef
    }
    load_liberty $corners
    read_verilog $netlist
    link_design $design
    load_timing
}

# Hold repair, with the level's delay cells freed for it alone. A level that
# sets hold_repair to to_margin has the hook pad only the ends under its
# margin.
proc repair_hold {} {
    global hold_margin hold_cells hold_repair
    set cells {}
    if {[info exists hold_cells]} {
        set cells [get_lib_cells $hold_cells]
        unset_dont_use $cells
    }
    if {[info exists hold_repair] && $hold_repair eq "to_margin"} {
        source $::env(FLOW_HOOKS)/hold_repair.tcl
        hold_repair_to_margin $hold_margin
    } else {
        repair_timing -hold -hold_margin $hold_margin
    }
    if {[llength $cells] > 0} {
        set_dont_use $cells
    }
}

proc load_stage {stage corners} {
    global flow
    load_liberty $corners
    read_db $flow(results)/$stage.odb
    load_timing
}

proc save_stage {stage} {
    global flow
    write_db $flow(results)/$stage.odb
    write_def $flow(results)/$stage.def
    write_verilog $flow(results)/$stage.v
}
