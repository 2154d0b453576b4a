# Scan stitch of the top by location: each clock domain's flops form the chains
# of its scan port bits (scan_chain_ports), each chain in its own band of x
source [file join [file dirname [info script]] .. lib session.tcl]
load_stage 3_1_place1 ss
set block [ord::get_db_block]

# Clock port of a register, followed back through single-input cells
proc clock_port {inst} {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
            set net [$pin getNet]
        }
    }
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inputs [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on a synchronizer's first stage: a flop whose D comes straight
# from a port or from a flop of another clock
proc first_stage {flop} {
    set net [[$flop findITerm $::kit(scan_data)] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm $::kit(scan_input)] eq "NULL"} {
        return 0
    }
    return [expr {[clock_port [$driver getInst]] ne [clock_port $flop]}]
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm $kit(scan_input)] eq "NULL"} {
        continue
    }
    set clock [clock_port $inst]
    if {![dict exists $scan_chain_ports $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no scan chain"
    }
    lassign [centre $inst] x y
    dict lappend domains $clock [list $inst $x $y]
}

# Band order: in strips of four rows, alternately east and west, from south to north
set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc band_order {band strip} {
    set rows [dict create]
    foreach flop $band {
        lassign $flop inst x y
        dict lappend rows [expr {$y / $strip}] [list $x $inst]
    }
    set order {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
        set keys [lsort -integer -index 0 [dict get $rows $row]]
        if {$turn % 2} {
            set keys [lreverse $keys]
        }
        lappend order {*}[lmap key $keys {lindex $key 1}]
        incr turn
    }
    return $order
}

lassign $kit(buffer) buffer_cell buffer_input buffer_output
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set summary {}
dict for {clock bits} $scan_chain_ports {
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set total [llength $flops]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [lindex $bits $chain]
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set order [band_order [lrange $flops $first $last] $strip]
        for {set last [expr {[llength $order] - 1}]} {[first_stage [lindex $order $last]]} {incr last -1} {}
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set port [$block findBTerm "scan_in\[$bit\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$bit"]
            $port connect $previous
        }
        foreach flop $order {
            set pin [$flop findITerm $kit(scan_input)]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            $pin connect $previous
            set output [$flop findITerm $kit(scan_output)]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$flop getName]"]
                $output connect $previous
            }
        }

        # The RTL ties the scan output low. A buffer that drives the port takes the chain's end
        # on its input, any other driver gives way to a new buffer.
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
        lappend summary [format "scan_in\[%d\]: %d flops on %s, %s to %s" $bit [llength $order] $clock \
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
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] == 1} {
        odb::dbInst_destroy $inst
    }
}

global_connect
save_stage 3_2_stitch
