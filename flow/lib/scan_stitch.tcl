# Scan stitch by location: chains by scan clock and port bit, each in its own band of the core
source [file join [file dirname [info script]] session.tcl]
load_stage 3_1_place1 ss
set block [ord::get_db_block]
set db    [ord::get_db]

# level settings
# A level with a single scan clock may give only scan_clock and scan_chains,
# and its chains then take scan port bits 0 upwards.
if {![info exists scan_chain_ports]} {
    set bits {}
    for {set bit 0} {$bit < $scan_chains} {incr bit} {
        lappend bits $bit
    }
    set scan_chain_ports [dict create $scan_clock $bits]
}
if {![info exists scan_chain_return]} {
    set scan_chain_return 1
}
if {![info exists scan_chain_order]} {
    set scan_chain_order strips
}
if {$scan_chain_order ni {strips tour}} {
    error "scan_chain_order is '$scan_chain_order', not strips or tour"
}
if {![info exists scan_report_line]} {
    set scan_report_line {chain %1$d: %2$d flops, %4$s to %5$s, clock %3$s}
}

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inputs {}
        set clocks {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
                if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
                    lappend clocks $pin
                }
            }
        }
        if {[llength $clocks] == 1} {
            set net [[lindex $clocks 0] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return ""
}

proc flop_clock {inst} {
    set clock_pin [lindex [lmap pin [$inst getITerms] {
        expr {[[$pin getMTerm] getSigType] eq "CLOCK" ? $pin : [continue]}
    }] 0]
    return [clock_root $clock_pin]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm $kit(scan_input)] eq "NULL"} {
        continue
    }
    set clock [flop_clock $inst]
    if {![dict exists $scan_chain_ports $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no scan chain"
    }
    lassign [centre $inst] x y
    dict lappend domains $clock [list $inst $x $y]
}

# Order of one band, in strips of a few rows taken in alternating
# directions. A returning chain goes up the west half of its band and down
# the east half, so that it starts and ends at the south edge. Any other
# chain crosses its band once from south to north.
proc band_order {band strip return} {
    if {$return} {
        set xs [lsort -integer [lmap flop $band {lindex $flop 1}]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set west {}
        set east {}
        foreach flop $band {
            lassign $flop inst x y
            set key [list [expr {$y / $strip}] $x $inst]
            if {$x < $middle} {
                lappend west $key
            } else {
                lappend east $key
            }
        }
        set halves [list $west increasing $east decreasing]
    } else {
        set whole [lmap flop $band {
            lassign $flop inst x y
            list [expr {$y / $strip}] $x $inst
        }]
        set halves [list $whole increasing]
    }

    set order {}
    foreach {half direction} $halves {
        set rows [dict create]
        foreach key $half {
            dict lappend rows [lindex $key 0] $key
        }
        set turn 0
        foreach row [lsort -integer -$direction [dict keys $rows]] {
            set keys [lsort -integer -index 1 [dict get $rows $row]]
            if {$turn % 2} {
                set keys [lreverse $keys]
            }
            lappend order {*}[lmap key $keys {lindex $key 2}]
            incr turn
        }
    }
    return $order
}

# Order of one band as a short path from the scan_in pin through every flop
# to the scan_out pin: nearest neighbour from the scan_in pin, then 2-opt
# moves towards each point's ten nearest flops until none shortens the path.
# Points are numbered 0 (scan_in), 1 to n (flops) and n + 1 (scan_out).
proc tour_order {band start end} {
    global tour_x tour_y
    set count [llength $band]
    set tour_x [list [lindex $start 0]]
    set tour_y [list [lindex $start 1]]
    foreach flop $band {
        lassign $flop inst x y
        lappend tour_x $x
        lappend tour_y $y
    }
    lappend tour_x [lindex $end 0]
    lappend tour_y [lindex $end 1]
    set last [expr {$count + 1}]

    # nearest neighbour
    set path {0}
    set left {}
    for {set point 1} {$point <= $count} {incr point} {
        lappend left $point
    }
    set current 0
    while {[llength $left] > 0} {
        set best 0
        set best_length [tour_length $current [lindex $left 0]]
        for {set index 1} {$index < [llength $left]} {incr index} {
            set length [tour_length $current [lindex $left $index]]
            if {$length < $best_length} {
                set best $index
                set best_length $length
            }
        }
        set current [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend path $current
    }
    lappend path $last

    # nearest flops of every point
    set near {}
    for {set point 0} {$point <= $last} {incr point} {
        set lengths {}
        for {set other 1} {$other <= $count} {incr other} {
            if {$other != $point} {
                lappend lengths [list $other [tour_length $point $other]]
            }
        }
        lappend near [lmap pair [lrange [lsort -integer -index 1 $lengths] 0 9] {lindex $pair 0}]
    }

    # 2-opt: edges a-b and c-d become a-c and b-d, with c near a
    set position [lrepeat [expr {$last + 1}] 0]
    for {set index 0} {$index <= $last} {incr index} {
        lset position [lindex $path $index] $index
    }
    for {set pass 0} {$pass < 1000} {incr pass} {
        set moves 0
        for {set a 0} {$a <= $last} {incr a} {
            foreach c [lindex $near $a] {
                set i [lindex $position $a]
                set j [lindex $position $c]
                set ac [tour_length $a $c]
                if {$j > $i + 1} {
                    set b [lindex $path [expr {$i + 1}]]
                    set d [lindex $path [expr {$j + 1}]]
                    set first [expr {$i + 1}]
                    set final $j
                } elseif {$j < $i - 1 && $j > 0} {
                    set b [lindex $path [expr {$i - 1}]]
                    set d [lindex $path [expr {$j - 1}]]
                    set first $j
                    set final [expr {$i - 1}]
                } else {
                    continue
                }
                set gain [expr {[tour_length $a $b] + [tour_length $c $d] - $ac - [tour_length $b $d]}]
                if {$gain <= 0} {
                    continue
                }
                set path [lreplace $path $first $final {*}[lreverse [lrange $path $first $final]]]
                for {set index $first} {$index <= $final} {incr index} {
                    lset position [lindex $path $index] $index
                }
                incr moves
            }
        }
        if {$moves == 0} {
            break
        }
    }
    if {$moves != 0} {
        error "the scan chain tour still shortens after $pass passes"
    }
    return [lmap point [lrange $path 1 end-1] {lindex $band [expr {$point - 1}] 0}]
}

proc tour_length {a b} {
    global tour_x tour_y
    return [expr {abs([lindex $tour_x $a] - [lindex $tour_x $b]) + abs([lindex $tour_y $a] - [lindex $tour_y $b])}]
}

# A chain must not end on a synchronizer's first stage, a flop whose D comes
# straight from an asynchronous port or from a flop of another clock. A level
# that lists its asynchronous inputs in scan_async_inputs lets a chain end on
# a flop fed by a port of its own clock; otherwise every port counts.
proc first_stage {flop} {
    global kit scan_async_inputs
    set net [[$flop findITerm $kit(scan_data)] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach port [$net getBTerms] {
        if {![info exists scan_async_inputs] || [lsearch -exact $scan_async_inputs [$port getName]] >= 0} {
            return 1
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm $kit(scan_input)] eq "NULL"} {
        return 0
    }
    return [expr {[flop_clock [$driver getInst]] ne [flop_clock $flop]}]
}

proc port_centre {name} {
    global block
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {flop} {
    global block kit
    set pin [$flop findITerm $kit(scan_output)]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$flop getName]"]
        $pin connect $net
    }
    return $net
}

set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set summary {}
lassign $kit(buffer) buffer_cell buffer_input buffer_output
set buffer_master [$db findMaster $buffer_cell]

dict for {clock bits} $scan_chain_ports {
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set total [llength $flops]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [lindex $bits $chain]
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        if {$scan_chain_order eq "tour"} {
            set order [tour_order [lrange $flops $first $last] [port_centre "scan_in\[$bit\]"] \
                [port_centre "scan_out\[$bit\]"]]
        } else {
            set order [band_order [lrange $flops $first $last] $strip $scan_chain_return]
        }
        for {set tail [expr {[llength $order] - 1}]} {$tail >= 0 && [first_stage [lindex $order $tail]]} {incr tail -1} {}
        if {$tail < 0} {
            error "scan chain $bit on $clock: every flop is a synchronizer's first stage"
        }
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

        set scan_in [$block findBTerm "scan_in\[$bit\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$bit"]
            $scan_in connect $previous
        }
        foreach flop $order {
            set pin [$flop findITerm $kit(scan_input)]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            $pin connect $previous
            set previous [output_net $flop]
        }

        # The scan output is a constant in the RTL: its driver is taken over by
        # the chain, or replaced by a buffer if it is no buffer.
        set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
        set driver [$port_net getFirstOutput]
        set inputs {}
        if {$driver ne "NULL"} {
            set inputs [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        }
        if {[llength $inputs] == 1} {
            set input [lindex $inputs 0]
            $input disconnect
            $input connect $previous
        } else {
            if {$driver ne "NULL"} {
                $driver disconnect
            }
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
            [$buffer findITerm $buffer_input] connect $previous
            [$buffer findITerm $buffer_output] connect $port_net
            lassign [centre [lindex $order end]] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        lappend summary [format $scan_report_line $bit [llength $order] $clock \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}
set report [open $flow(reports)/scan_chains.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

# tie cells left without loads
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(tie_cells)} {
        continue
    }
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] == 1} {
        odb::dbInst_destroy $inst
    }
}

global_connect
save_stage 3_2_stitch
