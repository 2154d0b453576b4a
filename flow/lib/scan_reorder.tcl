# Scan chain order behind the clock tree. Each chain keeps its flops, its
# ports and its last flop. Its flops are taken in groups that hang on one
# branch of the tree, within a few picoseconds of each other, and each group
# is toured by place. The groups follow each other by place too, with a cost
# on every hop between them that the hold estimate finds short of the margin.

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

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Tree above a flop, from the port down to its leaf: each driver pin with its early arrival
proc clock_branch {flop} {
    global scan_arrival
    set net NULL
    foreach iterm [$flop getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
        }
    }
    set branch {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set pin "[$inst getName]/[[$driver getMTerm] getName]"
        if {![info exists scan_arrival($pin)]} {
            set scan_arrival($pin) [get_property [get_pins $pin] arrival_min_rise]
        }
        set branch [linsert $branch 0 $pin]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ($input eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK")} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $branch
}

# Hold slack that the clocks take from a hop between two leaves, by the
# fitted model: the capture edge's lead on the launch edge, and the derates
# on the capture side below the branch the two share
proc clock_loss {from to} {
    global scan_arrival scan_leaf_branch scan_hold_model
    set shared 0.0
    foreach a $scan_leaf_branch($from) b $scan_leaf_branch($to) {
        if {$a ne $b} {
            break
        }
        set shared $scan_arrival($a)
    }
    lassign $scan_hold_model base lead below per_um
    set launch $scan_arrival([lindex $scan_leaf_branch($from) end])
    set capture $scan_arrival([lindex $scan_leaf_branch($to) end])
    return [expr {-$lead * ($capture - $launch) - $below * ($capture - $shared)}]
}

# Least squares through the hold slack of the chains as stitched
proc fit_hold_model {hops} {
    set size 4
    set normal [lrepeat $size [lrepeat $size 0.0]]
    set right [lrepeat $size 0.0]
    foreach hop $hops {
        lassign $hop lead below length slack
        set row [list 1.0 $lead $below $length]
        for {set i 0} {$i < $size} {incr i} {
            lset right $i [expr {[lindex $right $i] + [lindex $row $i] * $slack}]
            for {set j 0} {$j < $size} {incr j} {
                lset normal $i $j [expr {[lindex $normal $i $j] + [lindex $row $i] * [lindex $row $j]}]
            }
        }
    }

    # Gaussian elimination with partial pivoting
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set i $column} {$i < $size} {incr i} {
            if {abs([lindex $normal $i $column]) > abs([lindex $normal $pivot $column])} {
                set pivot $i
            }
        }
        if {abs([lindex $normal $pivot $column]) < 1e-9} {
            error "scan reorder: the hold model cannot be fitted to [llength $hops] hops"
        }
        set swap [lindex $normal $column]
        lset normal $column [lindex $normal $pivot]
        lset normal $pivot $swap
        set swap [lindex $right $column]
        lset right $column [lindex $right $pivot]
        lset right $pivot $swap
        for {set i [expr {$column + 1}]} {$i < $size} {incr i} {
            set factor [expr {[lindex $normal $i $column] / [lindex $normal $column $column]}]
            for {set j $column} {$j < $size} {incr j} {
                lset normal $i $j [expr {[lindex $normal $i $j] - $factor * [lindex $normal $column $j]}]
            }
            lset right $i [expr {[lindex $right $i] - $factor * [lindex $right $column]}]
        }
    }
    set model [lrepeat $size 0.0]
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum [lindex $right $i]
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - [lindex $normal $i $j] * [lindex $model $j]}]
        }
        lset model $i [expr {$sum / [lindex $normal $i $i]}]
    }

    set error 0.0
    foreach hop $hops {
        lassign $hop lead below length slack
        lassign $model base a b c
        set error [expr {$error + ($slack - $base - $a * $lead - $b * $below - $c * $length) ** 2}]
    }
    return [list $model [expr {sqrt($error / [llength $hops])}]]
}

# Leaves split along the tree until the clocks take at most limit ps from any hop inside a group
proc clock_groups {leaves depth limit} {
    global scan_leaf_branch
    set worst 0.0
    foreach from $leaves {
        foreach to $leaves {
            if {$from ne $to} {
                set worst [expr {max($worst, [clock_loss $from $to])}]
            }
        }
    }
    if {$worst <= $limit} {
        return [list $leaves]
    }
    set parts [dict create]
    foreach leaf $leaves {
        set key [lindex $scan_leaf_branch($leaf) $depth]
        if {$key eq "" || $depth >= [llength $scan_leaf_branch($leaf)] - 1} {
            set key $leaf
        }
        dict lappend parts $key $leaf
    }
    set groups {}
    dict for {key part} $parts {
        lappend groups {*}[clock_groups $part [expr {$depth + 1}] $limit]
    }
    return $groups
}

# Cost of a hop that the estimate finds short of the hold margin, in um of wire
proc hold_penalty {loss length} {
    global scan_hold_model hold_margin scan_reorder_hold_guard scan_reorder_hop_cost scan_reorder_slack_cost
    lassign $scan_hold_model base lead below per_um
    set short [expr {$hold_margin + $scan_reorder_hold_guard - ($base - $loss + $per_um * $length)}]
    if {$short <= 0} {
        return 0.0
    }
    return [expr {$scan_reorder_hop_cost + $scan_reorder_slack_cost * $short}]
}

# Open path from the first point through the others to the last, by nearest
# neighbour and 2-opt; returns the inner points' indices in order
proc open_tour {points} {
    set last [expr {[llength $points] - 1}]
    set path {0}
    set left {}
    for {set point 1} {$point < $last} {incr point} {
        lappend left $point
    }
    set current 0
    while {[llength $left] > 0} {
        set best 0
        set best_length inf
        for {set index 0} {$index < [llength $left]} {incr index} {
            set length [distance [lindex $points $current] [lindex $points [lindex $left $index]]]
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

    set moves 1
    while {$moves > 0} {
        set moves 0
        for {set i 0} {$i < $last - 2} {incr i} {
            for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
                set a [lindex $points [lindex $path $i]]
                set b [lindex $points [lindex $path [expr {$i + 1}]]]
                set c [lindex $points [lindex $path $j]]
                set d [lindex $points [lindex $path [expr {$j + 1}]]]
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] - 1e-6} {
                    set first [expr {$i + 1}]
                    set path [lreplace $path $first $j {*}[lreverse [lrange $path $first $j]]]
                    incr moves
                }
            }
        }
    }
    return [lrange $path 1 end-1]
}

# Sequence of groups, each entered at one end and left at the other: nearest
# neighbour, then reversals and moves of one to three groups while the cost falls
proc group_sequence {count} {
    global scan_cost scan_start scan_end
    set left {}
    for {set group 0} {$group < $count} {incr group} {
        lappend left $group
    }
    set sequence {}
    while {[llength $left] > 0} {
        set best {}
        set best_cost inf
        foreach group $left {
            foreach side {0 1} {
                if {[llength $sequence] == 0} {
                    set cost $scan_start($group,$side)
                } else {
                    lassign [lindex $sequence end] previous previous_side
                    set cost $scan_cost($previous,$previous_side,$group,$side)
                }
                if {$cost < $best_cost} {
                    set best [list $group $side]
                    set best_cost $cost
                }
            }
        }
        lappend sequence $best
        set index [lsearch -exact $left [lindex $best 0]]
        set left [lreplace $left $index $index]
    }

    set cost [sequence_cost $sequence]
    set moves 1
    while {$moves > 0} {
        set moves 0
        for {set i 0} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set trial [lreplace $sequence $i $j {*}[turned [lrange $sequence $i $j]]]
                set trial_cost [sequence_cost $trial]
                if {$trial_cost < $cost - 1e-6} {
                    set sequence $trial
                    set cost $trial_cost
                    incr moves
                }
            }
        }
        foreach span {1 2 3} {
            for {set i 0} {$i + $span <= $count} {incr i} {
                set part [lrange $sequence $i [expr {$i + $span - 1}]]
                set rest [lreplace $sequence $i [expr {$i + $span - 1}]]
                set moved 0
                for {set j 0} {$j <= [llength $rest] && !$moved} {incr j} {
                    foreach candidate [list $part [turned $part]] {
                        set trial [linsert $rest $j {*}$candidate]
                        set trial_cost [sequence_cost $trial]
                        if {$trial_cost < $cost - 1e-6} {
                            set sequence $trial
                            set cost $trial_cost
                            incr moves
                            set moved 1
                            break
                        }
                    }
                }
            }
        }
    }
    return $sequence
}

proc turned {part} {
    return [lmap item [lreverse $part] {list [lindex $item 0] [expr {1 - [lindex $item 1]}]}]
}

proc sequence_cost {sequence} {
    global scan_cost scan_start scan_end
    lassign [lindex $sequence 0] previous previous_side
    set cost $scan_start($previous,$previous_side)
    foreach item [lrange $sequence 1 end] {
        lassign $item group side
        set cost [expr {$cost + $scan_cost($previous,$previous_side,$group,$side)}]
        set previous $group
        set previous_side $side
    }
    return [expr {$cost + $scan_end($previous,$previous_side)}]
}

# Reorders the chains of {clock bits ...}, writes the chain report anew and
# returns a line for each chain and one for the hold model
proc reorder_scan_chains {chain_ports chain_report} {
    global kit scan_report_line scan_arrival scan_leaf_branch scan_hold_model
    global scan_reorder_group_skew scan_cost scan_start scan_end
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    array unset scan_arrival
    array unset scan_leaf_branch

    # flops, leaves and clock branches of every chain
    set chains [dict create]
    dict for {clock bits} $chain_ports {
        foreach bit $bits {
            lassign [scan_chain_flops $bit] flops buffers
            foreach flop $flops {
                if {[string match spare_* [$flop getName]]} {
                    error "scan chain $bit holds the spare flop [$flop getName]"
                }
                set branch [clock_branch $flop]
                if {[llength $branch] == 0} {
                    error "scan chain $bit: [$flop getName] has no clock tree"
                }
                set leaf [lindex $branch end]
                set scan_leaf_branch($leaf) $branch
                set flop_leaf($flop) $leaf
            }
            dict set chains $bit [list $clock $flops $buffers]
        }
    }

    # Hold model from the timer's slack on the stitched hops. Hops inside a
    # leaf are left out: they never come near the margin, and their higher
    # slack would pull the line up for the hops between leaves.
    set hops {}
    dict for {bit chain} $chains {
        lassign $chain clock flops buffers
        set previous [lindex $flops 0]
        foreach flop [lrange $flops 1 end] {
            set launch $flop_leaf($previous)
            set capture $flop_leaf($flop)
            set shared 0.0
            foreach a $scan_leaf_branch($launch) b $scan_leaf_branch($capture) {
                if {$a ne $b} {
                    break
                }
                set shared $scan_arrival($a)
            }
            if {$launch eq $capture} {
                set previous $flop
                continue
            }
            set slack [get_property [get_pins [$flop getName]/$kit(scan_input)] slack_min]
            lappend hops [list [expr {$scan_arrival($capture) - $scan_arrival($launch)}] \
                [expr {$scan_arrival($capture) - $shared}] \
                [expr {[distance [flop_location $previous] [flop_location $flop]] / double($dbu)}] $slack]
            set previous $flop
        }
    }
    lassign [fit_hold_model $hops] scan_hold_model residual
    lassign $scan_hold_model base lead below per_um
    if {$lead >= 0 || $below >= 0 || $per_um <= 0} {
        error "scan reorder: hold model [format {%.2f %.3f %.3f %.3f} {*}$scan_hold_model] has a term of the wrong sign"
    }
    set summary [list [format "hold slack of a hop, ps: %.2f %+.3f * (capture - launch arrival) %+.3f * (capture - shared arrival) %+.3f * um, residual %.2f over %d hops" \
        $base $lead $below $per_um $residual [llength $hops]]]

    set report {}
    dict for {bit chain} $chains {
        lassign $chain clock flops buffers
        set count [llength $flops]
        set last [lindex $flops end]
        set first_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set box [[$block findBTerm "scan_in\[$bit\]"] getBBox]
        set pin_in [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set last_point [flop_location $last]

        # groups of leaves on one branch
        set members [dict create]
        foreach flop [lrange $flops 0 end-1] {
            dict lappend members $flop_leaf($flop) $flop
        }
        set groups {}
        foreach part [clock_groups [dict keys $members] 0 $scan_reorder_group_skew] {
            set group_flops {}
            foreach leaf $part {
                lappend group_flops {*}[dict get $members $leaf]
            }
            lappend groups [list $part $group_flops]
        }
        set count_groups [llength $groups]

        # each group's two ends, along the longer side of its box
        array unset ends
        for {set group 0} {$group < $count_groups} {incr group} {
            set points [lmap flop [lindex $groups $group 1] {flop_location $flop}]
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -integer -index $axis $points]
            set ends($group,0) [lindex $sorted 0]
            set ends($group,1) [lindex $sorted end]
        }

        # clock loss between groups, the worst over their leaves
        array unset loss
        for {set from 0} {$from < $count_groups} {incr from} {
            for {set to 0} {$to < $count_groups} {incr to} {
                if {$from == $to} {
                    continue
                }
                set worst -inf
                foreach a [lindex $groups $from 0] {
                    foreach b [lindex $groups $to 0] {
                        set worst [expr {max($worst, [clock_loss $a $b])}]
                    }
                }
                set loss($from,$to) $worst
            }
            set worst -inf
            foreach a [lindex $groups $from 0] {
                set worst [expr {max($worst, [clock_loss $a $flop_leaf($last)])}]
            }
            set loss($from,last) $worst
        }

        # hop costs between group ends, in dbu
        array unset scan_cost
        array unset scan_start
        array unset scan_end
        for {set from 0} {$from < $count_groups} {incr from} {
            foreach from_side {0 1} {
                set exit $ends($from,[expr {1 - $from_side}])
                set scan_start($from,$from_side) [distance $pin_in $ends($from,$from_side)]
                set length [distance $exit $last_point]
                set scan_end($from,$from_side) [expr {$length + $dbu * [hold_penalty $loss($from,last) [expr {$length / double($dbu)}]]}]
                for {set to 0} {$to < $count_groups} {incr to} {
                    if {$from == $to} {
                        continue
                    }
                    foreach to_side {0 1} {
                        set length [distance $exit $ends($to,$to_side)]
                        set scan_cost($from,$from_side,$to,$to_side) [expr {$length +
                            $dbu * [hold_penalty $loss($from,$to) [expr {$length / double($dbu)}]]}]
                    }
                }
            }
        }
        set sequence [group_sequence $count_groups]

        # each group toured from where the chain stands to the next group's entry
        set order {}
        set point $pin_in
        for {set index 0} {$index < $count_groups} {incr index} {
            set group [lindex $sequence $index 0]
            if {$index + 1 < $count_groups} {
                lassign [lindex $sequence [expr {$index + 1}]] next next_side
                set target $ends($next,$next_side)
            } else {
                set target $last_point
            }
            set group_flops [lindex $groups $group 1]
            set points [list $point {*}[lmap flop $group_flops {flop_location $flop}] $target]
            set part [lmap position [open_tour $points] {lindex $group_flops [expr {$position - 1}]}]
            lappend order {*}$part
            set point [flop_location [lindex $part end]]
        }
        lappend order $last
        if {[llength $order] != $count || [llength [lsort -unique $order]] != $count} {
            error "scan chain $bit: $count flops, [llength [lsort -unique $order]] ordered"
        }

        set short_before [short_hops $flops flop_leaf]
        set short_after [short_hops $order flop_leaf]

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

        lappend summary [format "scan_in\[%d\]: %d flops on %d leaves in %d groups, %.1f um between flops (%.1f before), %d hops short of hold by estimate (%d before), %d buffers removed" \
            $bit $count [dict size $members] $count_groups [expr {[hop_length $order] / $dbu}] \
            [expr {[hop_length $flops] / $dbu}] $short_after $short_before $removed]
        lappend report [format $scan_report_line $bit $count $clock [[lindex $order 0] getName] [$last getName]]
    }
    set stream [open $chain_report w]
    puts $stream [join $report \n]
    close $stream
    return $summary
}

# Hops of an order whose estimated hold slack falls short of the margin
proc short_hops {flops leaves} {
    upvar $leaves flop_leaf
    global scan_hold_model hold_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $scan_hold_model base lead below per_um
    set short 0
    set previous [lindex $flops 0]
    foreach flop [lrange $flops 1 end] {
        set length [expr {[distance [flop_location $previous] [flop_location $flop]] / double($dbu)}]
        set slack [expr {$base - [clock_loss $flop_leaf($previous) $flop_leaf($flop)] + $per_um * $length}]
        if {$slack < $hold_margin} {
            incr short
        }
        set previous $flop
    }
    return $short
}
