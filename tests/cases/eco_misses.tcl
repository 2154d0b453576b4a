# A bad routed tile for the ECO: a chain of buffers routed in before the endpoint of the worst
# register path at SS, so that the tile misses setup, and the longest chain of hold buffers taken
# out before another register, so that it misses hold at FF
source [file join [file dirname [info script]] .. .. flow lib session.tcl]
source $flow(lib)/eco.tcl
set ::clock_tree_built 1
load_stage 5_2_route {ss ff}
set_propagated_clock [all_clocks]
set extraction_rules $kit(platform)/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_parasitics misses_good

# slow path
# Three buffers cost about 60 ps at SS, a miss of some 5 % of the period, which one ECO can repair.
set chain_length 3
set chain_cell BUFx2_ASAP7_75t_L
set path [find_timing_paths -path_delay max -corner ss -to [all_registers -data_pins]]
set slow_pin [get_full_name [get_property $path endpoint]]
puts [format "Slow path: %s, setup %.1f ps at ss" $slow_pin [get_property $path slack]]

proc buffer_pin {buffer direction} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm is${direction}Signal]} {
            return $iterm
        }
    }
    error "[$buffer getName] has no [string tolower $direction] pin"
}

# fast path: the register input behind the longest chain of hold buffers that drive it alone, on a
# path from another cell, not from a port
proc hold_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getITermCount] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
            break
        }
        set buffer [$driver getInst]
        lappend chain $buffer
        set net [[buffer_pin $buffer Input] getNet]
    }
    return [list $chain $net]
}
set fast_pin ""
set fast_chain {}
foreach pin [get_pins [all_registers -data_pins]] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || $name eq $slow_pin} {
        continue
    }
    lassign [hold_chain $iterm] chain source
    if {[llength $chain] > [llength $fast_chain] && [$source getBTermCount] == 0} {
        set fast_pin $name
        set fast_chain $chain
        set fast_source $source
    }
}
if {[llength $fast_chain] == 0} {
    error "no register input behind hold buffers"
}
puts [format "Fast path: %s behind %d hold buffers, hold %.1f ps at ff" $fast_pin [llength $fast_chain] \
    [get_property [find_timing_paths -path_delay min -corner ff -to [get_pins $fast_pin]] slack]]

set snapshot [eco_snapshot]
global_route -start_incremental

# chain next to the slow path's register
set box [[[$block findITerm $slow_pin] getInst] getBBox]
set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
for {set stage 0} {$stage < $chain_length} {incr stage} {
    insert_buffer -buffer_cell $chain_cell -load_pins $slow_pin -location $location \
        -buffer_name slow_path_$stage -net_name slow_path_$stage
}

# hold buffers out of the fast path
set iterm [$block findITerm $fast_pin]
$iterm disconnect
foreach buffer $fast_chain {
    set output [[buffer_pin $buffer Output] getNet]
    odb::dbInst_destroy $buffer
    if {[$output getITermCount] == 0} {
        odb::dbNet_destroy $output
    }
}
$iterm connect $fast_source

eco_legalize $snapshot
eco_reroute [eco_changes $snapshot] $route_options
eco_route_checks misses

eco_parasitics misses
puts [format "Misses: setup %.1f ps at ss on %s, hold %.1f ps at ff on %s, worst hold %.1f ps at ff" \
    [get_property [find_timing_paths -path_delay max -corner ss -to [get_pins $slow_pin]] slack] $slow_pin \
    [get_property [find_timing_paths -path_delay min -corner ff -to [get_pins $fast_pin]] slack] $fast_pin \
    [sta::worst_slack -min -corner ff]]
save_stage 5_2_route
