# Slew at the loads of the nets that the buffer pruning of the top merged
set step $::env(PRUNE_STEP)
set out $::env(PRUNE_TABLE)

proc read_names {file column} {
    set names {}
    set channel [open $file]
    gets $channel header
    set index [lsearch -exact [split $header \t] $column]
    if {$index < 0} {
        error "$file: no column $column"
    }
    while {[gets $channel line] >= 0} {
        lappend names [lindex [split $line \t] $index]
    }
    close $channel
    return [lsort -unique $names]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]]
        }
    }
    if {[$net getBTermCount] > 0} {
        return {port port}
    }
    return {none none}
}

# A row for every input pin of the net, or for the listed ones alone. Pins
# go by their database names, which a later get_pins finds again.
proc write_loads {table net pins} {
    lassign [driver_of $net] driver cell
    set rows 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[llength $pins] > 0 && $name ni $pins} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "pin $name of net [$net getName] is unknown to the timer"
        }
        puts $table [format "%s\t%s\t%s\t%s\t%.2f" [$net getName] $driver $cell $name [get_property $pin slew_max]]
        dict set ::written $name 1
        incr rows
    }
    return $rows
}

# Loads of the listed nets, and the listed pins that they no longer reach
proc write_table {file nets pins} {
    set block [ord::get_db_block]
    set table [open $file w]
    puts $table "net\tdriver\tdriver_cell\tpin\tslew_ps"
    set rows 0
    set ::written [dict create]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts $table "$name\tmissing\tmissing\tmissing\tmissing"
            continue
        }
        incr rows [write_loads $table $net {}]
    }
    foreach name $pins {
        if {[dict exists $::written $name]} {
            continue
        }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts $table "missing\tmissing\tmissing\t$name\tmissing"
            continue
        }
        incr rows [write_loads $table [$iterm getNet] [list $name]]
    }
    close $table
    if {$rows == 0} {
        error "no slew read into $file"
    }
    return $rows
}

# Replay of the global route stage
# The stage log stops naming removed buffers at the message limit, so the
# stage runs again on its own input database, and every buffer handed to
# remove_buffers is noted with the nets on both sides as they were then.
# The session's slew at the end is the stage's own, at the worse of SS and
# FF as the trials read it. A reload of the saved database reads up to
# tens of ps apart at some loads, so both are kept.
if {$step eq "replay"} {
    set ::prune_trials {}
    rename remove_buffers flow_remove_buffers
    proc remove_buffers {cells} {
        set block [ord::get_db_block]
        foreach cell $cells {
            set inst [$block findInst [get_full_name $cell]]
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    dict set nets input [[$iterm getNet] getName]
                } elseif {[$iterm isOutputSignal]} {
                    dict set nets output [[$iterm getNet] getName]
                }
            }
            lappend ::prune_trials [list [$inst getName] $nets]
        }
        flow_remove_buffers $cells
    }
    source [file join $::env(FLOW_LEVEL_DIR) global_route.tcl]

    # A buffer is pruned where it is still gone at the end of the stage.
    # When a later trial takes out the buffer in front, the net that the
    # first trial kept merges again, under the name of the net ahead of it.
    set block [ord::get_db_block]
    set pruned [dict create]
    set merged [dict create]
    foreach trial $::prune_trials {
        lassign $trial name nets
        if {[$block findInst $name] ne "NULL"} {
            continue
        }
        dict set pruned $name [dict get $nets input]
        if {[dict exists $nets output]} {
            dict set merged [dict get $nets output] [dict get $nets input]
        }
    }
    set named [dict create]
    dict for {name net} $pruned {
        set hops 0
        while {[$block findNet $net] eq "NULL"} {
            if {![dict exists $merged $net] || [incr hops] > 1000} {
                error "pruned buffer $name: its net $net is gone and no pruned buffer drives it"
            }
            set net [dict get $merged $net]
        }
        dict set named $name $net
    }
    set table [open $out w]
    puts $table "buffer\tnet"
    dict for {name net} $named {
        puts $table "$name\t$net"
    }
    close $table
    puts "Replay: [llength $::prune_trials] trials, [dict size $pruned] buffers pruned"

    # The stage's own estimate, as it stood before the database was saved
    set nets [lsort -unique [dict values $named]]
    puts "Slew: [write_table $::env(PRUNE_STAGE_TABLE) $nets {}] load pins at the end of the stage"
    exit
}

# Slew at one corner
source [file join [file dirname [info script]] .. flow lib session.tcl]
set ::clock_tree_built 1
set database $::env(PRUNE_DATABASE)
if {![file exists $database]} {
    error "no database $database"
}
load_liberty $::env(PRUNE_CORNER)
read_db $database
load_timing
set_propagated_clock [all_clocks]
if {$::env(PRUNE_SPEF) ne ""} {
    read_spef $::env(PRUNE_SPEF)
} else {
    source $::env(FLOW_HOOKS)/route_settings.tcl
    estimate_parasitics -global_routing
}

set pins {}
if {$::env(PRUNE_PINS) ne ""} {
    set pins [read_names $::env(PRUNE_PINS) pin]
}
set rows [write_table $out [read_names $::env(PRUNE_NETS) net] $pins]
puts "Slew: $rows load pins on $database"
