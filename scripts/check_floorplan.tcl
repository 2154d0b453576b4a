# Holds a placed tile and its flow settings to the floorplan and scan targets
source [file join [file dirname [info script]] .. flow lib kit.tcl]
source $::env(FLOW_LEVEL_DIR)/setup.tcl
if {[info exists ::env(FLOOR_SETTINGS)]} {
    source $::env(FLOOR_SETTINGS)
}
if {[info exists ::env(FLOOR_DEF)]} {
    set def $::env(FLOOR_DEF)
} else {
    set def $::env(FLOW_RESULTS)/3_3_place.def
}

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
    read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# utilization of cells and taps over the core
# Spare cells take their room in the rows like any other cell, so the figure
# with them is held to the target.
set core [$block getCoreArea]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_spare $inst]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.3f, target %.2f (%.3f without spare cells)" \
    $utilization $target_utilization [expr {($cell_area - $spare_area) / $core_area}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fault [format "utilization %.3f is not within %.2f of %.2f" $utilization $utilization_tolerance $target_utilization]
}

# routing layers: the tile owns M1 to M6, and M7 above it is the top's
set layer_limit M6
set top_level [[$tech findLayer $layer_limit] getRoutingLevel]
foreach {name range} [list top $top_layer signal $signal_layers clock $clock_layers] {
    if {[lindex [split $range -] end] ne $layer_limit} {
        fault "the flow's $name layers end at [lindex [split $range -] end], not $layer_limit"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fault "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# pins: place, side and layer
set pins [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "NULL" || $pin eq ""} {
        fault "$name has no pin"
        continue
    }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] >= [$die yMax]} {
        set side N
    } elseif {[$box yMin] <= [$die yMin]} {
        set side S
    } elseif {[$box xMax] >= [$die xMax]} {
        set side E
    } elseif {[$box xMin] <= [$die xMin]} {
        set side W
    } else {
        set side inside
    }
    dict set pins $name [list $side $layer $x $y]
}

set supplies [list $supply_net $ground_net]
foreach supply $supplies {
    if {![dict exists $pins $supply] || [lindex [dict get $pins $supply] 1] ne "M6"} {
        fault "supply $supply has no pin on M6"
    }
}

set service {}
foreach pattern $service_pins {
    regsub -all {\[\*\]} $pattern {\[[0-9]+\]} pattern
    lappend service "^$pattern\$"
}
dict for {name place} $pins {
    lassign $place side layer x y
    if {$name in $supplies} {
        continue
    }
    set expected ""
    if {[regexp {^([nesw])_(word|nib|ctl)_(in|out)\[} $name -> prefix]} {
        set expected [string toupper $prefix]
    }
    foreach pattern $service {
        if {[regexp $pattern $name]} {
            set expected S
            if {abs($x - [$die xMax] / 2.0) > [$die xMax] / 8.0} {
                fault "service pin $name at x [microns $x] is not near the middle of the S edge"
            }
        }
    }
    if {$expected eq ""} {
        fault "$name is neither a track nor a service pin"
    } elseif {$side ne $expected} {
        fault "$name is on side $side, not $expected"
    } elseif {$layer ne $pin_layer($side)} {
        fault "$name is on $layer, not $pin_layer($side)"
    }
}

# pairs of tracks
proc place_of {name} {
    global pins
    if {![dict exists $pins $name]} {
        return ""
    }
    return [dict get $pins $name]
}

set order [dict create]
foreach side {N E S W} {
    set along [expr {$side in {N S} ? 2 : 3}]
    set names [lmap {name place} $pins {expr {[lindex $place 0] eq $side ? $name : [continue]}}]
    set sorted [lsort -integer -command [list apply {{along a b} {
        expr {[lindex [place_of $a] $along] - [lindex [place_of $b] $along]}
    }} $along] $names]
    set index 0
    foreach name $sorted {
        dict set order $name $index
        incr index
    }
}

set pairs 0
dict for {name place} $pins {
    if {![regexp {^([nesw])_(word|nib|ctl)_out(\[[0-9]+\])$} $name -> prefix plane bit]} {
        continue
    }
    set partner ${prefix}_${plane}_in$bit
    if {[place_of $partner] eq ""} {
        fault "$name has no in pin $partner"
        continue
    }
    incr pairs
    lassign $place side layer x y
    lassign [place_of $partner] - - partner_x partner_y
    if {$prefix eq "s"} {
        if {$x + $partner_x != [$die xMin] + [$die xMax]} {
            fault "$partner at x [microns $partner_x] is not the mirror of $name at x [microns $x]"
        }
    } elseif {abs([dict get $order $name] - [dict get $order $partner]) != 1} {
        fault "$name and $partner are not adjacent"
    }
    if {$prefix eq "e"} {
        foreach {east west} [list $name w_${plane}_in$bit $partner w_${plane}_out$bit] {
            set east_y [lindex [place_of $east] 3]
            set west_y [lindex [place_of $west] 3]
            if {$west_y eq "" || $east_y != $west_y} {
                fault "$east and $west do not share a y"
            }
        }
    }
}
puts "track pin pairs $pairs"

# scan chains: from each scan_in through SI and the flop's output to scan_out,
# across the buffers and inverters that repair may have put on the way
proc single_input {inst} {
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    return [expr {[llength $inputs] == 1 && [$inst getFirstOutput] ne "NULL"}]
}

# The next scan flop after a net, or else the output ports that it reaches
proc chain_step {net depth} {
    global kit
    if {$net eq "NULL" || $depth > 8} {
        return {}
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq $kit(scan_input)} {
            return [list flop [$pin getInst]]
        }
    }
    set ports [lmap port [$net getBTerms] {expr {[$port getIoType] eq "OUTPUT" ? [$port getName] : [continue]}}]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [single_input $inst]} {
            lassign [chain_step [[$inst getFirstOutput] getNet] [expr {$depth + 1}]] kind next
            if {$kind eq "flop"} {
                return [list flop $next]
            }
            lappend ports {*}$next
        }
    }
    return [list ports $ports]
}

proc clock_root {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inputs [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
        set clocks [lmap input $inputs {expr {[[$input getMTerm] getSigType] eq "CLOCK" ? $input : [continue]}}]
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

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm $kit(scan_input)] eq "NULL"} {
        continue
    }
    if {[is_spare $inst]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
puts "scan flops $scan_flops, spare flops $spare_flops on no chain"

set chained 0
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set end ""
    while {$length <= $scan_flops} {
        lassign [chain_step $net 0] kind next
        if {$kind ne "flop"} {
            set end [lsearch -inline -glob $next scan_out*]
            break
        }
        incr length
        foreach pin [$next getITerms] {
            if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
                set root [clock_root $pin]
                if {$root ni $clocks} {
                    lappend clocks $root
                }
            }
        }
        set net [[$next findITerm $kit(scan_output)] getNet]
    }
    incr chains
    incr chained $length
    lappend lengths $length
    puts "chain $chain: $length flops, clocks {$clocks}, ends at $end"
    if {$end ne "scan_out\[$chain\]"} {
        fault "chain $chain ends at '$end', not scan_out\[$chain\]"
    }
    if {$clocks ne [list $scan_clock]} {
        fault "chain $chain is clocked by {$clocks}, not by $scan_clock alone"
    }
}
if {$chains != $scan_chains} {
    fault "$chains scan chains, not $scan_chains"
}
if {$chained != $scan_flops} {
    fault "$chained of $scan_flops scan flops are on a chain"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "chain lengths differ by more than one flop: $lengths"
}

# scan enable through a buffer tree
set enable [$block findBTerm scan_en]
if {$enable eq "NULL"} {
    fault "no scan_en port"
} else {
    set loads [[$enable getNet] getITermCount]
    puts "scan_en drives $loads loads directly"
    if {$loads > $scan_enable_fanout} {
        fault "scan_en drives $loads loads directly, more than $scan_enable_fanout"
    }
}

if {[llength $faults] > 0} {
    puts "floorplan check: [llength $faults] faults"
    exit 1
}
puts "floorplan check passed"
