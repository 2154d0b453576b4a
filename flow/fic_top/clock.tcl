# Interconnect region top: clock roots on the floorplan, then the trees below them
# Clock wires are estimated on M5, whose resistance is a third of the kit's
# default clock figure, or the trees are built far too deep.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Spine between the two tile rows
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R180"} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
}
set spine_centre [list [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}] \
    [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]]

# Centre of a clock's registers
proc sink_centre {clock} {
    set x 0.0
    set y 0.0
    set cells [all_registers -clock $clock -cells]
    foreach cell $cells {
        set box [[$::block findInst [get_full_name $cell]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $cells]
    return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# Roots: fab_clk rises from its pin in the middle channel to the spine's centre, bus_clk runs
# along the spine from its centre to the two stages, and reg_clk goes to the register port
set roots [list \
    fab_clk $spine_centre \
    bus_clk $spine_centre \
    reg_clk [sink_centre reg_clk]]
set root_nets {}
set root_cells {}
foreach {clock location} $roots {
    set port_net [[$block findBTerm $clock] getNet]
    set root [insert_buffer -buffer_cell $clock_root_buffer -net [$port_net getName] \
        -location $location -buffer_name ${clock}_root -net_name ${clock}_root]
    lappend root_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]
    lappend root_cells [get_full_name $root]
    puts [format "Clock root %s at (%.1f, %.1f) um" $clock {*}$location]
}
detailed_placement
foreach name $root_cells {
    [$block findInst $name] setPlacementStatus FIRM
}

# The trees are built only on the nets that are named, so the register banks'
# clock gates name their own nets. The tile clocks' gates each drive one
# tile pin and stay as they are.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set drives_registers 0
    foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && ![[$load getInst] isBlock]} {
            set drives_registers 1
        }
    }
    if {$drives_registers} {
        lappend gated_nets [$net getName]
    }
}
puts "Clock gates with register trees: [llength $gated_nets]"

clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew {*}$clock_tree_options
clock_tree_synthesis -clk_nets $root_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew {*}$clock_tree_options

# The tree's non-default rule doubles the spacing on every layer. Its vias then sat beside the
# tile links on M4 and M5, where the links hold every third or fourth track, and the detailed
# router moved the links aside. The rule keeps its double spacing from M6 up.
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 5} {
            $layer_rule setWidth [$layer getWidth]
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
}

# scan chains by clock branch and place
# A group holds leaves whose clocks take at most 5 ps of hold slack from a hop
# between them. A hop between groups costs 3 um of wire, and 1 um more for each
# ps, where the estimate finds it short of the hold margin with 3 ps to spare.
# The spare covers the slack that hops lose between the tree and global route.
source $flow(lib)/scan_reorder.tcl
estimate_parasitics -placement
set scan_reorder_group_skew 5.0
set scan_reorder_hop_cost 3.0
set scan_reorder_slack_cost 1.0
set scan_reorder_hold_guard 3.0
set reorder [reorder_scan_chains $scan_chain_ports $flow(reports)/scan_chains.rpt]
set stream [open $flow(reports)/scan_reorder.rpt w]
puts $stream [join $reorder \n]
close $stream
puts [join $reorder \n]
