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

# placed logic cells, spares apart
set placed 0
set placed_area 0.0
set spare_count 0
set spare_area 0.0
set flops {}
set spares [dict create]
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
    if {[regexp {^spare_g(\d+)_} $name - group]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
        dict lappend spares [scan $group %d] $inst
    } elseif {[regexp {^(ASYNC_)?S?DFF|^SDF} [$master getName]]} {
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
set group_lines {}
set kinds_missing 0
set untied 0
set outputs_used {}
foreach group $groups {
    set cells [expr {[dict exists $spares $group] ? [dict get $spares $group] : {}}]
    set tag [format g%02d $group]
    set missing {}
    foreach {kind master count side} $spare_mix {
        foreach name [spare_names $group $kind $count] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend missing $name
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                fault "$name is [[$inst getMaster] getName], not $master"
                lappend missing $name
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
    set state [expr {[llength $missing] == 0 ? "complete" : "incomplete"}]
    if {$state eq "complete"} {
        lappend complete [list $tag $x $y]
    }
    lappend group_lines [format "%-6s %6d %-14s %-14s %-14s %s" $tag [llength $cells] $setting $place $span $state]
}
if {[llength $groups] != $expected} {
    fault "[llength $groups] groups found, the level's settings place $expected"
}

# reach: farthest flop from its nearest complete group
set farthest -1.0
set farthest_flop -
set farthest_group -
foreach flop $flops {
    lassign [centre $flop] flop_x flop_y
    set nearest inf
    set nearest_group -
    foreach entry $complete {
        lassign $entry tag x y
        set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $tag
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_flop [$flop getName]
        set farthest_group $nearest_group
    }
}
if {[llength $flops] == 0} {
    fault "no flops found in $database"
} elseif {[llength $complete] == 0} {
    fault "no complete spare group"
} else {
    set farthest [um $farthest]
    if {$farthest > $spare_reach} {
        fault [format "flop %s lies %.2f um from its nearest complete group %s, over the limit of %.1f um" \
            $farthest_flop $farthest $farthest_group $spare_reach]
    }
}

# report
set report $flow(reports)/spares.rpt
set out [open $report w]
set without [expr {$placed - $spare_count}]
puts $out "Spare cells of $design in $database"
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
puts $out [format "%-34s %12d" kinds_missing $kinds_missing]
puts $out [format "%-34s %12d" pins_not_tied $untied]
puts $out [format "%-34s %12d" outputs_in_use [llength $outputs_used]]
puts $out ""
puts $out [format "%-6s %6s %-14s %-14s %-14s %s" group cells setting_um place_um span_um state]
puts $out [join $group_lines \n]
foreach pin $outputs_used {
    puts $out "in use $pin"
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
