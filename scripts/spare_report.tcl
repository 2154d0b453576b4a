# Spare cells of a level: groups, share, completeness, tie-offs and reach from the flops
source [file join [file dirname [info script]] .. flow lib session.tcl]
source $flow(lib)/spares.tcl

set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$flow(results)/final.odb"}]
if {[info exists ::env(SPARE_REACH)]} {
    set spare_reach $::env(SPARE_REACH)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# change record
# A record of a metal-only change lists each spare it touched, by its spare name and the name it
# has now. Those spares are reported as used by the change instead of as faults.
set change_path [expr {[info exists ::env(SPARE_CHANGE)] ? $::env(SPARE_CHANGE) : ""}]
set change_rtl -
set changed [dict create]
set renamed [dict create]
if {$change_path ne ""} {
    if {[catch {open $change_path} channel]} {
        fault "no change record $change_path"
    } else {
        set record [split [read $channel] \n]
        close $channel
        set rtl_lines {}
        set used_figure -
        foreach line $record {
            if {[regexp {^rtl:\s*(.*\S)} $line - text]} {
                lappend rtl_lines $text
            } elseif {[regexp {^spares_used\s+(\S+)$} $line - count]} {
                set used_figure $count
            } elseif {[regexp {^spare\s} $line]} {
                if {![regexp {^spare (\S+) (used|rewired) as (\S+) (\S+) at (-?[0-9.]+) (-?[0-9.]+)$} $line \
                        - name state new_name master x y]} {
                    fault "change record line not understood: $line"
                } elseif {[dict exists $changed $name]} {
                    fault "change record lists $name twice"
                } else {
                    dict set changed $name [list $state $new_name $master $x $y]
                    if {$new_name ne $name} {
                        dict set renamed $name $new_name
                    }
                }
            }
        }
        if {[llength $rtl_lines] != 1} {
            fault "change record $change_path has [llength $rtl_lines] rtl: lines, not one"
        } else {
            set change_rtl [lindex $rtl_lines 0]
        }
        set used_lines [llength [lsearch -all -index 0 [dict values $changed] used]]
        if {$used_figure ne $used_lines} {
            fault "change record $change_path gives spares_used $used_figure but lists $used_lines used spares"
        }
    }
}
proc changed {name} {
    return [dict exists $::changed $name]
}

# record against the database
set level_spares {}
foreach {kind master count side} $spare_mix {
    for {set group 0} {$group < [llength $spare_places]} {incr group} {
        lappend level_spares {*}[spare_names $group $kind $count]
    }
}
dict for {name entry} $changed {
    lassign $entry state new_name master x y
    set inst [$block findInst $new_name]
    if {$name ni $level_spares || $inst eq "NULL"} {
        fault "change record names spare $name as $new_name, which is not in $database"
        dict unset changed $name
        dict unset renamed $name
        continue
    }
    if {$new_name ne $name && [$block findInst $name] ne "NULL"} {
        fault "change record renames $name to $new_name, but $database still holds $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        fault "change record gives $new_name as $master, $database as [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {abs([um $inst_x] - $x) > 0.001 || abs([um $inst_y] - $y) > 0.001} {
        fault [format "change record places %s at %.3f %.3f, %s at %.3f %.3f" $new_name $x $y $database \
            [um $inst_x] [um $inst_y]]
    }
    set drives 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set drives 1
        }
    }
    if {$drives != ($state eq "used")} {
        fault "change record gives $name as $state, but its output [expr {$drives ? "drives a" : "drives no"}] net"
    }
}

# placed logic cells, spares apart
set placed 0
set placed_area 0.0
set spare_count 0
set spare_area 0.0
set flops {}
set spare_flops {}
set spares [dict create]
proc is_flop {master} {
    return [regexp {^(ASYNC_)?S?DFF|^SDF} [$master getName]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [$master isFiller] || [$master isEndCap]
        || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr placed
    set placed_area [expr {$placed_area + $area}]
    set name [$inst getName]
    dict for {spare new_name} $renamed {
        if {$name eq $new_name} {
            set name $spare
        }
    }
    set is_spare [regexp {^spare_g(\d+)_} $name - group]
    if {$is_spare} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
        dict lappend spares [scan $group %d] $inst
        if {[is_flop $master] && ![changed $name]} {
            lappend spare_flops $inst
        }
    }
    # A spare flop that the change took as a register of the design is counted as a flop too.
    if {[is_flop $master] && (!$is_spare || $name ne [$inst getName])} {
        lappend flops $inst
    }
}

# Spare cells off their rows are counted by name, so that a missing placement is seen.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        fault "[$inst getName] is not placed"
    }
}

# each group: cells by kind, masters, tie-offs and place
set groups [dict keys $spares]
set expected [llength $spare_places]
for {set group 0} {$group < $expected} {incr group} {
    if {$group ni $groups} {
        lappend groups $group
    }
}
set groups [lsort -integer $groups]
set complete {}
set reachable {}
set group_lines {}
set kinds_missing 0
set untied 0
set outputs_used {}
foreach group $groups {
    set cells [expr {[dict exists $spares $group] ? [dict get $spares $group] : {}}]
    set tag [format g%02d $group]
    set missing {}
    set used {}
    foreach {kind master count side} $spare_mix {
        foreach name [spare_names $group $kind $count] {
            set inst [$block findInst [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]]
            if {$inst eq "NULL"} {
                lappend missing $name
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                fault "$name is [[$inst getMaster] getName], not $master"
                lappend missing $name
            }
            if {[changed $name]} {
                lappend used $name
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal]} {
                    if {$net eq "NULL" || [$net getName] ni [list spare_${tag}_lo spare_${tag}_hi]} {
                        fault "$name/$pin is not tied to spare_${tag}_lo or spare_${tag}_hi"
                        incr untied
                    }
                } elseif {[$iterm isOutputSignal] && $side eq "-"} {
                    set tie_net spare_${tag}_[expr {$kind eq "tiehi" ? "hi" : "lo"}]
                    if {$net eq "NULL" || [$net getName] ne $tie_net} {
                        fault "$name/$pin does not drive $tie_net"
                        incr untied
                    }
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    lappend outputs_used $name/$pin
                }
            }
        }
    }
    if {[llength $missing] > 0} {
        fault "group $tag is incomplete, it lacks [join $missing {, }]"
        incr kinds_missing [llength $missing]
    }

    # place: mean of the cell centres, and the span of the cells
    if {[llength $cells] > 0} {
        set x 0.0
        set y 0.0
        set x_min inf
        set x_max -inf
        set y_min inf
        set y_max -inf
        foreach inst $cells {
            lassign [centre $inst] cell_x cell_y
            set x [expr {$x + $cell_x}]
            set y [expr {$y + $cell_y}]
            set box [$inst getBBox]
            set x_min [expr {min($x_min, [$box xMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
        set x [expr {$x / [llength $cells]}]
        set y [expr {$y / [llength $cells]}]
        set span [format "%.2f x %.2f" [um [expr {$x_max - $x_min}]] [um [expr {$y_max - $y_min}]]]
        set place [format "%.2f %.2f" [um $x] [um $y]]
    } else {
        set span -
        set place -
    }
    set setting [expr {$group < $expected ? [format "%.2f %.2f" {*}[lindex $spare_places $group]] : "-"}]
    if {[llength $missing] > 0} {
        set state incomplete
    } elseif {[llength $used] > 0} {
        set state "incomplete (used by change)"
        lappend reachable [list $tag $x $y]
    } else {
        set state complete
        lappend complete [list $tag $x $y]
        lappend reachable [list $tag $x $y]
    }
    lappend group_lines [format "%-6s %6d %-14s %-14s %-14s %s" $tag [llength $cells] $setting $place $span $state]
}
if {[llength $groups] != $expected} {
    fault "[llength $groups] groups found, the level's settings place $expected"
}

# reach
# A group that the change used still holds spares, so it counts for the limit. Groups left whole
# and single spare flops are capacity figures only.
proc farthest {flops places rank} {
    set farthest -1.0
    set farthest_flop -
    set farthest_place -
    foreach flop $flops {
        lassign [centre $flop] flop_x flop_y
        set distances {}
        foreach entry $places {
            lassign $entry tag x y
            lappend distances [list [expr {hypot($flop_x - $x, $flop_y - $y)}] $tag]
        }
        if {[llength $distances] < $rank} {
            return {-1.0 - -}
        }
        lassign [lindex [lsort -real -index 0 $distances] $rank-1] distance tag
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_flop [$flop getName]
            set farthest_place $tag
        }
    }
    return [list [um $farthest] $farthest_flop $farthest_place]
}

set spare_flop_places {}
foreach inst $spare_flops {
    lappend spare_flop_places [list [$inst getName] {*}[centre $inst]]
}
set reach_complete {-1.0 - -}
set reach_second {-1.0 - -}
set reach_third {-1.0 - -}
set farthest -1.0
set farthest_flop -
set farthest_group -
if {[llength $flops] == 0} {
    fault "no flops found in $database"
} elseif {[llength $reachable] == 0} {
    fault "no complete spare group"
} else {
    lassign [farthest $flops $reachable 1] farthest farthest_flop farthest_group
    if {$farthest > $spare_reach} {
        fault [format "flop %s lies %.2f um from its nearest complete group %s, over the limit of %.1f um" \
            $farthest_flop $farthest $farthest_group $spare_reach]
    }
    set reach_complete [farthest $flops $complete 1]
    set reach_second [farthest $flops $spare_flop_places 2]
    set reach_third [farthest $flops $spare_flop_places 3]
}
proc figure_um {value} {
    if {$value < 0} {
        return -
    }
    return [format %.2f $value]
}

# report
set report $flow(reports)/spares.rpt
set out [open $report w]
set without [expr {$placed - $spare_count}]
puts $out "Spare cells of $design in $database"
if {$change_path ne ""} {
    puts $out "Changed by $change_path: $change_rtl"
}
puts $out ""
puts $out [format "%-34s %12s" figure value]
puts $out [format "%-34s %12d" groups [llength $groups]]
puts $out [format "%-34s %12d" groups_complete [llength $complete]]
puts $out [format "%-34s %12d" spare_cells $spare_count]
puts $out [format "%-34s %12.2f" spare_area_um2 $spare_area]
puts $out [format "%-34s %12d" placed_cells $placed]
puts $out [format "%-34s %12d" placed_cells_without_spares $without]
puts $out [format "%-34s %12.2f" placed_area_um2 $placed_area]
puts $out [format "%-34s %11.2f%%" spare_share_of_cells [expr {$without > 0 ? 100.0 * $spare_count / $without : 0.0}]]
puts $out [format "%-34s %11.2f%%" spare_share_of_area [expr {$placed_area > $spare_area ? 100.0 * $spare_area / ($placed_area - $spare_area) : 0.0}]]
puts $out [format "%-34s %12d" flops [llength $flops]]
puts $out [format "%-34s %12.2f" farthest_flop_to_group_um $farthest]
puts $out [format "%-34s %12.1f" limit_um $spare_reach]
puts $out [format "%-34s %12s" farthest_flop $farthest_flop]
puts $out [format "%-34s %12s" nearest_group $farthest_group]
puts $out [format "%-34s %12s" farthest_flop_to_complete_group_um [figure_um [lindex $reach_complete 0]]]
puts $out [format "%-34s %12s" farthest_flop_complete [lindex $reach_complete 1]]
puts $out [format "%-34s %12s" nearest_complete_group [lindex $reach_complete 2]]
puts $out [format "%-34s %12d" spare_flops [llength $spare_flops]]
puts $out [format "%-34s %12s" farthest_flop_to_2nd_spare_flop_um [figure_um [lindex $reach_second 0]]]
puts $out [format "%-34s %12s" farthest_flop_2nd [lindex $reach_second 1]]
puts $out [format "%-34s %12s" 2nd_spare_flop [lindex $reach_second 2]]
puts $out [format "%-34s %12s" farthest_flop_to_3rd_spare_flop_um [figure_um [lindex $reach_third 0]]]
puts $out [format "%-34s %12s" farthest_flop_3rd [lindex $reach_third 1]]
puts $out [format "%-34s %12s" 3rd_spare_flop [lindex $reach_third 2]]
puts $out [format "%-34s %12d" kinds_missing $kinds_missing]
puts $out [format "%-34s %12d" pins_not_tied $untied]
puts $out [format "%-34s %12d" outputs_in_use [llength $outputs_used]]
set spares_used [llength [lsearch -all -index 0 [dict values $changed] used]]
set spares_rewired [llength [lsearch -all -index 0 [dict values $changed] rewired]]
puts $out [format "%-34s %12d" spares_used $spares_used]
puts $out [format "%-34s %12d" spares_rewired $spares_rewired]
puts $out [format "%-34s %12d" spares_left [expr {$spare_count - $spares_used - $spares_rewired}]]
puts $out ""
puts $out [format "%-6s %6s %-14s %-14s %-14s %s" group cells setting_um place_um span_um state]
puts $out [join $group_lines \n]
foreach pin $outputs_used {
    puts $out "in use $pin"
}
dict for {name entry} $changed {
    lassign $entry state new_name
    puts $out [expr {$new_name eq $name ? "$state by change $name" : "$state by change $name as $new_name"}]
}
foreach text $::faults {
    puts $out "FAIL $text"
}
puts $out [expr {[llength $::faults] > 0 ? "spare report: [llength $::faults] faults" : "spare report: pass"}]
close $out
puts [exec cat $report]

if {[llength $::faults] > 0} {
    exit 1
}
