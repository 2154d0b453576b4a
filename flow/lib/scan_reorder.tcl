# Scan chain order behind the clock tree: each chain keeps its flops, its
# ports and its last flop, and visits its flops by leaf net of the tree, the
# latest-clocked leaves first. A shift from one leaf to the next then runs
# from a later to an earlier clock edge, and only the hops inside a bin of
# scan_reorder_bin ps can run against the skew.

# Loads of a net that are scan inputs, behind the net's buffers, and the buffers passed
proc scan_loads {net} {
    global kit
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $kit(scan_input) && [$inst findITerm $kit(scan_enable)] ne "NULL"} {
                lappend loads $iterm
            } elseif {[[$inst getMaster] getName] in [scan_buffer_masters]} {
                lappend buffers [$inst getName]
                lappend nets [[$inst findITerm [lindex $kit(buffer) 2]] getNet]
            }
        }
    }
    return [list $loads $buffers]
}

# Buffer cells of the kit's buffer pins, which repair may have put into a chain
proc scan_buffer_masters {} {
    global scan_buffer_cache kit
    if {![info exists scan_buffer_cache]} {
        set scan_buffer_cache {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                if {[string match BUF* $name] && [$master findMTerm [lindex $kit(buffer) 1]] ne "NULL"} {
                    lappend scan_buffer_cache $name
                }
            }
        }
    }
    return $scan_buffer_cache
}

# The flops of a chain in shift order, from its scan_in port
proc scan_chain_flops {bit} {
    global kit
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set flops {}
    set buffers {}
    while {1} {
        lassign [scan_loads $net] loads passed
        lappend buffers {*}$passed
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            error "scan chain $bit forks at net [$net getName]"
        }
        set flop [[lindex $loads 0] getInst]
        if {$flop in $flops} {
            error "scan chain $bit loops at [$flop getName]"
        }
        lappend flops $flop
        set net [[$flop findITerm $kit(scan_output)] getNet]
    }
    return [list $flops $buffers]
}

proc flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour through a set of flops from a point
proc nearest_order {flops from} {
    set order {}
    set left [lmap flop $flops {list $flop {*}[flop_location $flop]}]
    lassign $from x y
    while {[llength $left] > 0} {
        set best 0
        set best_length inf
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] flop fx fy
            set length [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$length < $best_length} {
                set best $index
                set best_length $length
            }
        }
        lassign [lindex $left $best] flop x y
        lappend order $flop
        set left [lreplace $left $best $best]
    }
    return $order
}

proc hop_length {flops} {
    set length 0.0
    set point [flop_location [lindex $flops 0]]
    foreach flop [lrange $flops 1 end] {
        set next [flop_location $flop]
        set length [expr {$length + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
        set point $next
    }
    return $length
}

# Reorders the chains of {clock bits ...}, writes the chain report anew and
# returns a line for each chain
proc reorder_scan_chains {chain_ports bin chain_report} {
    global kit scan_report_line
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set summary {}
    set report {}
    dict for {clock bits} $chain_ports {
        foreach bit $bits {
            lassign [scan_chain_flops $bit] flops buffers
            set count [llength $flops]
            set last [lindex $flops end]
            set first_net [[$block findBTerm "scan_in\[$bit\]"] getNet]

            # leaf nets and their earliest clock arrival at the fast corner
            set leaves [dict create]
            set arrivals [dict create]
            foreach flop [lrange $flops 0 end-1] {
                set clock_pin [lindex [lmap iterm [$flop getITerms] {
                    expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}
                }] 0]
                set leaf [[$clock_pin getNet] getName]
                dict lappend leaves $leaf $flop
                set arrival [get_property [get_pins [$flop getName]/[[$clock_pin getMTerm] getName]] arrival_min_rise]
                if {![dict exists $arrivals $leaf] || $arrival < [dict get $arrivals $leaf]} {
                    dict set arrivals $leaf $arrival
                }
            }

            # bins of arrival, latest first; leaves of one bin by distance
            set bins [dict create]
            dict for {leaf arrival} $arrivals {
                set key [expr {$bin > 0 ? int(floor($arrival / $bin)) : $arrival}]
                dict lappend bins $key $leaf
            }
            set order {}
            set box [[$block findBTerm "scan_in\[$bit\]"] getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            foreach key [lsort -real -decreasing [dict keys $bins]] {
                set left [dict get $bins $key]
                while {[llength $left] > 0} {
                    # the leaf whose nearest flop is nearest
                    set best 0
                    set best_length inf
                    for {set index 0} {$index < [llength $left]} {incr index} {
                        foreach flop [dict get $leaves [lindex $left $index]] {
                            lassign [flop_location $flop] fx fy
                            set length [expr {abs($fx - [lindex $point 0]) + abs($fy - [lindex $point 1])}]
                            if {$length < $best_length} {
                                set best $index
                                set best_length $length
                            }
                        }
                    }
                    set leaf [lindex $left $best]
                    set left [lreplace $left $best $best]
                    set part [nearest_order [dict get $leaves $leaf] $point]
                    lappend order {*}$part
                    set point [flop_location [lindex $part end]]
                }
            }
            lappend order $last
            if {[llength $order] != $count} {
                error "scan chain $bit: $count flops, [llength $order] ordered"
            }

            # new links, straight from each flop's scan output
            foreach flop $flops {
                [$flop findITerm $kit(scan_input)] disconnect
            }
            set previous $first_net
            foreach flop $order {
                [$flop findITerm $kit(scan_input)] connect $previous
                set previous [[$flop findITerm $kit(scan_output)] getNet]
            }

            # buffers of the old links that drive nothing now
            set removed 0
            set again 1
            while {$again} {
                set again 0
                foreach name [lsort -unique $buffers] {
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} {
                        continue
                    }
                    set net [[$inst findITerm [lindex $kit(buffer) 2]] getNet]
                    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
                        odb::dbInst_destroy $inst
                        odb::dbNet_destroy $net
                        incr removed
                        set again 1
                    }
                }
            }

            lappend summary [format "scan_in\[%d\]: %d flops on %d leaves in %d bins, %.1f um between flops (%.1f before), %d buffers removed" \
                $bit $count [dict size $leaves] [dict size $bins] [expr {[hop_length $order] / $dbu}] \
                [expr {[hop_length $flops] / $dbu}] $removed]
            lappend report [format $scan_report_line $bit $count $clock [[lindex $order 0] getName] [$last getName]]
        }
    }
    set stream [open $chain_report w]
    puts $stream [join $report \n]
    close $stream
    return $summary
}
