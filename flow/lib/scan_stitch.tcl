# Scan stitch by location: equal chains, each in its own band of the core
source [file join [file dirname [info script]] session.tcl]
load_stage 3_1_place1 ss
set block [ord::get_db_block]
set db    [ord::get_db]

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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops and their clock
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm $kit(scan_input)] eq "NULL"} {
        continue
    }
    set clock_pin [lindex [lmap pin [$inst getITerms] {
        expr {[[$pin getMTerm] getSigType] eq "CLOCK" ? $pin : [continue]}
    }] 0]
    set root [clock_root $clock_pin]
    if {$root ne $scan_clock} {
        error "[$inst getName] is clocked from '$root', not $scan_clock"
    }
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
}

# Order of one band: up its west half and down its east half, in strips
# of a few rows taken in alternating directions, so that the chain starts
# and ends at the south edge.
proc band_order {band strip} {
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
    set order {}
    foreach {half direction} [list $west increasing $east decreasing] {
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

# A chain must not end on a flop that samples an input port directly, such
# as the first stage of the reset pipeline.
proc samples_port {flop} {
    global kit
    set net [[$flop findITerm $kit(scan_data)] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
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
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set summary {}
lassign $kit(buffer) buffer_cell buffer_input buffer_output
set buffer_master [$db findMaster $buffer_cell]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set order [band_order [lrange $flops $first $last] $strip]
    if {[samples_port [lindex $order end]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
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
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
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
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm $buffer_input] connect $previous
        [$buffer findITerm $buffer_output] connect $port_net
        lassign [centre [lindex $order end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    lappend summary [format "chain %d: %d flops, %s to %s, clock %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName] $scan_clock]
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
