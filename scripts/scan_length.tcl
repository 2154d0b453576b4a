# Scan wire length of a placed level, chain by chain from scan_in to scan_out
source [file join [file dirname [info script]] .. flow lib kit.tcl]
source $::env(FLOW_LEVEL_DIR)/setup.tcl

if {[info exists ::env(SCAN_DB)]} {
    set database $::env(SCAN_DB)
} else {
    set database $::env(FLOW_RESULTS)/3_3_place.odb
}
if {[file extension $database] eq ".def"} {
    read_lef $kit(tech_lef)
    foreach lef $kit(cell_lefs) {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains of the level, by scan port bit
if {[info exists scan_chain_ports]} {
    set bits [concat {*}[dict values $scan_chain_ports]]
} else {
    set bits {}
    for {set bit 0} {$bit < $scan_chains} {incr bit} {
        lappend bits $bit
    }
}

proc point {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
        error "pin [[$term getInst] getName]/[[$term getMTerm] getName] has no shape"
    }
    return [list $x $y]
}

proc half_perimeter {from to} {
    lassign [point $from] x1 y1
    lassign [point $to] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Single-input cells that repair may have put into a scan connection
proc pass_through {inst} {
    set inputs 0
    set output NULL
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            incr inputs
        } elseif {[$pin isOutputSignal]} {
            set output $pin
        }
    }
    return [expr {$inputs == 1 ? $output : "NULL"}]
}

# Scan inputs and scan_out ports reached from a driver, through buffers and
# inverters. Each stop comes with the wire length along its way.
proc stops {driver} {
    global kit
    set found {}
    set queue [list [list $driver 0]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue head]
        lassign $head source length
        set net [$source getNet]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$port getName]]} {
                lappend found [list $port [expr {$length + [half_perimeter $source $port]}]]
            }
        }
        foreach pin [$net getITerms] {
            if {$pin eq $source || ![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[$inst isBlock]} {
                continue
            }
            set step [expr {$length + [half_perimeter $source $pin]}]
            if {[[$pin getMTerm] getName] eq $kit(scan_input) && [$inst findITerm $kit(scan_output)] ne "NULL"} {
                lappend found [list $pin $step]
                continue
            }
            set output [pass_through $inst]
            if {$output ne "NULL"} {
                lappend queue [list $output $step]
            }
        }
    }
    return $found
}

proc trace_chain {bit} {
    global block kit
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL"} {
        error "chain $bit: no port scan_in\[$bit\]"
    }
    set driver $port
    set flops {}
    set links {}
    while 1 {
        set found [stops $driver]
        if {[llength $found] == 0} {
            error "chain $bit is cut after [llength $flops] flops: no scan input or scan_out port follows"
        }
        if {[llength $found] > 1} {
            set names [lmap stop $found {
                set term [lindex $stop 0]
                expr {[string match *dbBTerm* $term] ? [$term getName] : [[$term getInst] getName]}
            }]
            error "chain $bit forks after [llength $flops] flops, into [join $names {, }]"
        }
        lassign [lindex $found 0] stop length
        lappend links $length
        if {[string match *dbBTerm* $stop]} {
            if {[$stop getName] ne "scan_out\[$bit\]"} {
                error "chain $bit: ends at [$stop getName]"
            }
            return [list $flops $links]
        }
        set flop [$stop getInst]
        if {$flop in $flops} {
            error "chain $bit: loops back to [$flop getName]"
        }
        lappend flops $flop
        set driver [$flop findITerm $kit(scan_output)]
    }
}

proc microns {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

# per chain and in total
set chained {}
set total 0
puts [format "%-12s %6s %10s %8s %8s %9s" chain flops length_um in_um out_um longest_um]
foreach bit $bits {
    lassign [trace_chain $bit] flops links
    lappend chained {*}$flops
    set length [tcl::mathop::+ {*}$links]
    set total [expr {$total + $length}]
    puts [format "%-12s %6d %10s %8s %8s %9s" "scan_in\[$bit\]" [llength $flops] [microns $length] \
        [microns [lindex $links 0]] [microns [lindex $links end]] [microns [tcl::mathfunc::max {*}$links]]]
}
puts [format "%-12s %6d %10s" total [llength $chained] [microns $total]]

# every scan flop on exactly one chain, but for the spares, which stand on none
set chained [lsort $chained]
if {[llength $chained] != [llength [lsort -unique $chained]]} {
    error "a scan flop lies on two chains"
}
set loose 0
set spares 0
foreach inst [$block getInsts] {
    if {[$inst findITerm $kit(scan_input)] eq "NULL"} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        if {$inst in $chained} {
            error "spare flop [$inst getName] lies on a chain"
        }
    } else {
        incr loose
    }
}
puts "spare flops $spares, on no chain"
set loose [expr {$loose - [llength $chained]}]
if {$loose != 0} {
    error "$loose scan flops lie on no chain"
}
