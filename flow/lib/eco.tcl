# ECO on a routed database: figures, changes of a repair, legalization and reroute

# Extraction by the kit's rules, read for each corner. ASAP7 has one set of rules, so one SPEF
# serves both.
proc eco_parasitics {name} {
    global flow extraction_rules
    set spef $flow(results)/$name.spef
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Worst setup at SS, worst hold at FF and the electrical violations
proc eco_figures {} {
    return [dict create \
        setup_ss_ps [format %.1f [sta::worst_slack -max -corner ss]] \
        tns_ss_ps [format %.1f [sta::total_negative_slack -max -corner ss]] \
        hold_ff_ps [format %.1f [sta::worst_slack -min -corner ff]] \
        setup_endpoints [sta::endpoint_violation_count max] \
        hold_endpoints [sta::endpoint_violation_count min] \
        max_slew [sta::max_slew_violation_count] \
        max_capacitance [sta::max_capacitance_violation_count] \
        max_fanout [sta::max_fanout_violation_count]]
}

# Each logic cell as {master x y orient} and each signal net as its sorted pins. Fill is left out,
# because it is placed anew around the changes.
proc eco_snapshot {} {
    set cells [dict create]
    set nets [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set nets [$net getName] [lsort $pins]
    }
    return [dict create cells $cells nets $nets]
}

# Cells inserted, resized, moved and removed since a snapshot, and the nets to route again: those
# whose pins changed and those on every cell that is new, resized or moved. Spare cells are never
# counted as changes, and a repair that moved, resized or removed one is an error.
proc eco_changes {before} {
    set now [eco_snapshot]
    set old_cells [dict get $before cells]
    set changes [dict create inserted {} resized {} moved {} removed {} nets {}]
    set touched [dict create]
    set block [ord::get_db_block]
    dict for {name cell} [dict get $now cells] {
        if {![dict exists $old_cells $name]} {
            set kind inserted
        } elseif {[lindex [dict get $old_cells $name] 0] ne [lindex $cell 0]} {
            set kind resized
        } elseif {[dict get $old_cells $name] ne $cell} {
            set kind moved
        } else {
            continue
        }
        if {[string match spare_* $name]} {
            error "ECO: spare cell $name $kind by the repair"
        }
        dict lappend changes $kind $name
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name cell} $old_cells {
        if {![dict exists [dict get $now cells] $name]} {
            if {[string match spare_* $name]} {
                error "ECO: spare cell $name removed by the repair"
            }
            dict lappend changes removed $name
        }
    }
    set old_nets [dict get $before nets]
    dict for {name pins} [dict get $now nets] {
        if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
            dict set touched $name 1
        }
    }
    dict set changes nets [lsort [dict keys $touched]]
    return $changes
}

proc eco_changed {changes} {
    foreach kind {inserted resized moved removed nets} {
        if {[llength [dict get $changes $kind]] > 0} {
            return 1
        }
    }
    return 0
}

# Legalization that moves only new, resized and moved cells: every other placed cell is held
# LOCKED while it runs.
proc eco_legalize {before} {
    set old_cells [dict get $before cells]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_cells $name]} {
            continue
        }
        if {[dict get $old_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

proc eco_destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Nets of the pins, cells and nets that a router message names
proc eco_named_nets {message} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach word [regexp -all -inline {[^\s'\"(),]+} $message] {
        set word [string trimright $word .:]
        set iterm [$block findITerm $word]
        set inst [$block findInst $word]
        set net [$block findNet $word]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
        } elseif {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set nets [[$iterm getNet] getName] 1
                }
            }
            continue
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] 1
        }
    }
    return [dict keys $nets]
}

# Detailed route after an ECO. It can stop with DRT-1231 on a pin without an access point, on a
# net that the ECO did not touch. The wires of the nets that the message names are taken up
# and the route runs again, at most three times.
proc eco_detailed_route {options} {
    for {set round 1} {1} {incr round} {
        if {![catch {detailed_route {*}$options} message]} {
            return
        }
        if {$round == 3 || ![string match *DRT-1231* $message]} {
            error $message
        }
        set nets [eco_named_nets $message]
        if {[llength $nets] == 0} {
            error $message
        }
        puts "ECO: DRT-1231 on [join $nets {, }], their wires taken up for route [expr {$round + 1}]"
        eco_destroy_wires $nets
    }
}

# Wires of the touched nets taken up, their global routes and detailed routes made again
proc eco_reroute {changes options} {
    eco_destroy_wires [dict get $changes nets]
    global_route -end_incremental
    eco_detailed_route $options
}

# Router markers and antenna violations, which the ECO must leave at none
proc eco_route_checks {name} {
    global flow
    set markers $flow(reports)/$name.check.rpt
    drt::check_drc -output_file $markers
    set antennas [check_antennas -report_file $flow(reports)/$name.antennas.rpt]
    if {[file size $markers] > 0 || $antennas > 0} {
        error "ECO: the route leaves router markers in $markers and $antennas antenna violations"
    }
    return [dict create router_markers 0 antenna_violations 0]
}

# Changes and figures, in the log and in the stage's report
proc eco_report {name source before after changes checks} {
    global flow design
    set lines [list "ECO $name of $design on $source"]
    set repairs [dict get $changes repairs]
    if {[llength $repairs] == 0} {
        lappend lines "ECO: nothing to repair"
    } elseif {![eco_changed $changes]} {
        lappend lines "ECO: repair of [join $repairs {, }] changed nothing"
    } else {
        lappend lines [format "ECO: repair of %s, %d cells inserted, %d resized, %d moved, %d removed, %d nets rerouted" \
            [join $repairs {, }] [llength [dict get $changes inserted]] [llength [dict get $changes resized]] \
            [llength [dict get $changes moved]] [llength [dict get $changes removed]] \
            [llength [dict get $changes nets]]]
    }
    lappend lines [format "%-26s %10s %10s" figure before after]
    dict for {key value} $before {
        lappend lines [format "%-26s %10s %10s" $key $value [dict get $after $key]]
    }
    lappend lines [format "%-26s %10s" repairs [expr {[llength $repairs] > 0 ? [join $repairs ,] : "none"}]]
    foreach kind {inserted resized moved removed} {
        lappend lines [format "%-26s %10d" cells_$kind [llength [dict get $changes $kind]]]
    }
    lappend lines [format "%-26s %10d" rounds [dict get $changes rounds]]
    lappend lines [format "%-26s %10d" nets_rerouted [llength [dict get $changes nets]]]
    dict for {key value} $checks {
        lappend lines [format "%-26s %10d" $key $value]
    }
    set out [open $flow(reports)/$name.rpt w]
    puts $out [join $lines \n]
    foreach kind {inserted resized moved removed} {
        foreach cell [dict get $changes $kind] {
            puts $out "$kind $cell"
        }
    }
    close $out
    puts [join $lines \n]
}

# The stage: figures of the routed database, and where something is left to repair, rounds of
# repair, legalization, reroute and extraction, at most eco_rounds of them, until nothing is left;
# then the router's checks and the figures after. A round's repair times the changed cells on the
# wires of the last extraction, which the reroute changes: the next round starts from the new
# extraction. A level with fill in its rows gives the fill cells, which are taken out for the
# repair and placed again after it. after_route, if given, is called with the route options after
# each detailed route.
set eco_rounds 3

# Setup repair on a routed database times the nets of changed cells on their old extracted wires,
# which read faster than the new route: on the bad tile, a round that reached -6.2 ps extracted at
# -11.8 ps. Each setup repair therefore aims 10 ps (about 1 % of the tile's period) past zero; it
# starts only where setup misses zero.
set eco_setup_margin 10

proc eco_left {} {
    global hold_margin
    set figures [eco_figures]
    set electrical [expr {[dict get $figures max_slew] + [dict get $figures max_capacitance] + [dict get $figures max_fanout]}]
    return [expr {$electrical > 0 || [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_margin}]
}

proc eco_stage {stage source route_options fill_cells after_route} {
    global flow hold_margin eco_rounds eco_setup_margin

    # what is left
    eco_parasitics ${stage}_routed
    set before [eco_figures]
    set left $flow(reports)/${stage}_before
    report_worst_slack -max -digits 1 > $left.slack.rpt
    report_worst_slack -min -digits 1 >> $left.slack.rpt
    report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1 > $left.setup.rpt
    report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1 > $left.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $left.electrical.rpt
    puts "ECO: before repair, [eco_summary $before]"
    set first [eco_snapshot]
    set repairs {}
    set rerouted [dict create]
    set round 0

    # Each repair runs only where its own target is missed: setup at 0, hold at the level's margin.
    # The router's hold repair otherwise pads endpoints that meet the margin narrowly.
    while {$round < $eco_rounds && [eco_left]} {
        incr round
        set figures [eco_figures]
        set electrical [expr {[dict get $figures max_slew] + [dict get $figures max_capacitance] + [dict get $figures max_fanout]}]
        global_route -start_incremental
        if {[llength $fill_cells] > 0} {
            remove_fillers
        }
        set snapshot [eco_snapshot]
        if {$electrical > 0} {
            repair_design
            lappend repairs design
        }
        if {[sta::worst_slack -max] < 0} {
            repair_timing -setup -setup_margin $eco_setup_margin
            lappend repairs setup
        }
        if {[sta::worst_slack -min] < $hold_margin} {
            repair_hold
            lappend repairs hold
        }
        set changes [eco_changes $snapshot]
        if {[eco_changed $changes]} {
            eco_legalize $snapshot
            set changes [eco_changes $snapshot]
        }
        if {[llength $fill_cells] > 0} {
            filler_placement $fill_cells
            global_connect
            check_placement
        }
        if {![eco_changed $changes]} {
            global_route -end_incremental
            puts "ECO: round $round changed nothing"
            break
        }
        eco_reroute $changes $route_options
        if {$after_route ne ""} {
            {*}$after_route $route_options
        }
        foreach net [dict get $changes nets] {
            dict set rerouted $net 1
        }
        eco_parasitics ${stage}_round$round
        puts "ECO: after round $round, [eco_summary [eco_figures]]"
    }
    set changes [eco_changes $first]
    dict set changes nets [lsort [dict keys $rerouted]]
    set checks [eco_route_checks $stage]

    # figures after
    eco_parasitics $stage
    set after [eco_figures]
    puts "ECO: after repair, [eco_summary $after]"
    set kinds {}
    foreach repair $repairs {
        if {$repair ni $kinds} {
            lappend kinds $repair
        }
    }
    dict set changes repairs $kinds
    dict set changes rounds $round
    eco_report $stage $source $before $after $changes $checks
}

proc eco_summary {figures} {
    return [format "setup %s ps at ss, hold %s ps at ff, %d setup and %d hold endpoints missed, %d slew, %d capacitance and %d fanout violations" \
        [dict get $figures setup_ss_ps] [dict get $figures hold_ff_ps] [dict get $figures setup_endpoints] \
        [dict get $figures hold_endpoints] [dict get $figures max_slew] [dict get $figures max_capacitance] \
        [dict get $figures max_fanout]]
}
