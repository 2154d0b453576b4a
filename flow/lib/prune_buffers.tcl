# Buffers of the electrical repairs that no limit and no path needs
#
# The repairs buffer every net that they take for long with the drivers as
# they stand, and on a thin top many such nets have room to spare. Each
# buffer is taken out on trial and stays out only where its net's loads
# still see at most prune_slew of slew and the paths through it keep their
# setup and hold margins.

proc prune_candidates {prefixes} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getSourceType] ne "TIMING" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
            continue
        }
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Worst slew, setup and hold slack at the loads of the net on a cell's input
proc prune_figures {input_net} {
    set slew 0.0
    set setup inf
    set hold inf
    foreach pin [get_pins -quiet -of_objects [get_nets $input_net] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $slew $setup $hold]
}

# Nets behind the given ports and the buffers that drive them
proc held_nets {ports} {
    global kit
    lassign $kit(buffer) - input_pin output_pin
    set block [ord::get_db_block]
    set held [dict create]
    set nets {}
    foreach port $ports {
        set net [[$block findBTerm $port] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $held [$net getName]]} {
            continue
        }
        dict set held [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $input_pin
                && [$inst findITerm $output_pin] ne "NULL" && [[$inst findITerm $output_pin] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm $output_pin] getNet]
            }
        }
    }
    return $held
}

proc prune_buffers {prefixes slew_limit setup_margin hold_margin held_ports} {
    global kit
    lassign $kit(buffer) - input_pin output_pin
    set block [ord::get_db_block]
    set held [held_nets $held_ports]
    set tried 0
    set removed 0
    foreach name [prune_candidates $prefixes] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set input [[$inst findITerm $input_pin] getNet]
        if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} {
            continue
        }
        # A port's only buffer stays, and so does a buffer on a net that the
        # timer leaves without slew: the trees of the ports that the
        # constraints hold by case analysis, and any net read at 0 ps.
        set output [[$inst findITerm $output_pin] getNet]
        if {[$input getBTermCount] > 0 || ($output ne "NULL" && [$output getBTermCount] > 0)} {
            continue
        }
        if {[dict exists $held [$input getName]] || [get_property [get_pins $name/$input_pin] slew_max] <= 0.0} {
            continue
        }
        set net_name [$input getName]
        incr tried
        trial_begin
        remove_buffers [get_cells $name]
        # A buffer that joins two ports, or that its net's constraints name,
        # stays. The net that joins the driver and the loads keeps one of the
        # two names.
        if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] eq "NULL"} {
            trial_end 0
            continue
        }
        lassign [prune_figures $net_name] slew setup hold
        if {$slew > 0.0 && $slew <= $slew_limit && $setup >= $setup_margin && $hold >= $hold_margin} {
            trial_end 1
            incr removed
        } else {
            trial_end 0
        }
    }
    return [list $tried $removed]
}
