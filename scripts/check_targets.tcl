# Holds a placed or routed level to the targets that sign-off does not measure
source [file join [file dirname [info script]] .. flow lib kit.tcl]
source $::env(FLOW_LEVEL_DIR)/setup.tcl

set level   $::env(TARGETS_LEVEL)
set run     $::env(TARGETS_RUN)
set db_file $::env(TARGETS_DB)
set slvt_limit 0.28
set channel_limit 10.0
set aspect_target 2.0
set aspect_tolerance 0.1
set width_over_height 10.0
set outline_tolerance 1.0
set skew_limit 20.0

if {![file readable $db_file]} {
    puts "FAIL the database '$db_file' cannot be read"
    exit 1
}

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "FAIL $text"
}

set figures [open $::env(TARGETS_FIGURES) w]
proc figure {name value} {
    global figures
    puts $figures "$name $value"
    puts "$name $value"
}
figure run $run

# database, with each corner's Liberty first at the top for its timing
if {$level eq "top"} {
    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib [kit_liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
}
if {[file extension $db_file] eq ".def"} {
    read_lef $kit(tech_lef)
    foreach lef $kit(cell_lefs) {
        read_lef $lef
    }
    read_def $db_file
} else {
    read_db $db_file
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# cells by kind
# Fillers and decaps are left out of the utilization, taps and end caps are
# counted, and only logic cells count toward the threshold mix.
set cell_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || [$master isFiller] || $type eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isEndCap] || $type in {CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    incr logic_cells
    if {[string match *[dict get $kit(vt_suffix) SLVT] [$master getName]]} {
        incr slvt_cells
    }
}

proc check_share {name cells slvt} {
    set share [expr {$cells ? double($slvt) / $cells : 1.0}]
    figure ${name}_cells $cells
    figure ${name}_slvt_share [format %.3f $share]
    if {$share > $::slvt_limit} {
        fault [format "%s SLVT share %.3f is over %.2f" $name $share $::slvt_limit]
    }
}
check_share $level $logic_cells $slvt_cells

# pins
# Each pin's side is the die edge that its first box touches.
proc pin_place {bterm} {
    global die
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set box [lindex [$pin getBoxes] 0]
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
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list $side [[$box getTechLayer] getName] $x $y]
}

proc signal_pins {} {
    set pins {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set place [pin_place $bterm]
        if {$place eq ""} {
            fault "[$bterm getName] has no pin"
            continue
        }
        lappend pins [$bterm getName] $place
    }
    return $pins
}

# Faults of one kind are told for the first few pins and then counted.
proc pin_fault {kind text} {
    global pin_faults
    dict incr pin_faults $kind
    if {[dict get $pin_faults $kind] <= 5} {
        fault $text
    }
}
set pin_faults [dict create]

if {$level eq "tile"} {
    # utilization
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {$cell_area / $core_area}]
    figure utilization [format %.3f $utilization]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        fault [format "utilization %.3f is not within %.2f of %.2f" $utilization $utilization_tolerance $target_utilization]
    }

    # outline: the planned size, and about 10 um wider than high
    set width [um [$die dx]]
    set height [um [$die dy]]
    figure outline_um [format "%.3f x %.3f" $width $height]
    if {abs($width - $die_width) > $outline_tolerance || abs($height - $die_height) > $outline_tolerance} {
        fault [format "outline %.3f x %.3f um is not the planned %.3f x %.3f um" $width $height $die_width $die_height]
    }
    if {abs($width - $height - $width_over_height) > $outline_tolerance} {
        fault [format "the tile is %.3f um wider than high, not about %.0f um" [expr {$width - $height}] $width_over_height]
    }

    # track pins on their sides, service pins in the middle of S
    set service {}
    foreach pattern $service_pins {
        regsub -all {\[\*\]} $pattern {\[[0-9]+\]} pattern
        lappend service "^$pattern\$"
    }
    set sides [dict create]
    foreach {name place} [signal_pins] {
        lassign $place side layer x y
        dict incr sides $side
        set expected ""
        if {[regexp {^([nesw])_(word|nib|ctl)_(in|out)\[} $name -> prefix]} {
            set expected [string toupper $prefix]
        }
        foreach pattern $service {
            if {[regexp $pattern $name]} {
                set expected S
                if {abs($x - ([$die xMin] + [$die xMax]) / 2.0) > [$die dx] / 8.0} {
                    pin_fault service "service pin $name at x [format %.3f [um $x]] is not in the middle of the S edge"
                }
            }
        }
        if {$expected eq ""} {
            pin_fault name "$name is neither a track pin nor a service pin"
        } elseif {$side ne $expected} {
            pin_fault side "$name is on side $side, not $expected"
        } elseif {$layer ne $pin_layer($side)} {
            pin_fault layer "$name is on $layer, not $pin_layer($side)"
        }
    }
    figure pins_by_side [join [lmap side {N E S W} {format "%s %d" $side [expr {[dict exists $sides $side] ? [dict get $sides $side] : 0}]}] ", "]
    foreach supply [list $supply_net $ground_net] {
        set bterm [$block findBTerm $supply]
        set layers {}
        if {$bterm ne "NULL"} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        if {"M6" ni $layers} {
            fault "supply $supply has no pin on M6"
        }
    }
}

if {$level eq "top"} {
    # outline
    set width [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {$width / $height}]
    figure outline_um [format "%.3f x %.3f" $width $height]
    figure aspect [format %.3f $aspect]
    if {abs($aspect - $aspect_target) > $aspect_tolerance} {
        fault [format "the region's aspect %.3f is not about %.1f" $aspect $aspect_target]
    }

    # tiles: rows, columns, orientation and channels
    set boxes [dict create]
    for {set index 0} {$index < 8} {incr index} {
        set inst [$block findInst u_tile_$index]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fic_tile"} {
            fault "no tile u_tile_$index"
            continue
        }
        set wanted [expr {$index < 4 ? "R0" : "R180"}]
        if {[$inst getOrient] ne $wanted} {
            fault "u_tile_$index is placed [$inst getOrient], not $wanted"
        }
        dict set boxes $index [$inst getBBox]
    }
    if {[dict size $boxes] == 8} {
        set channels {}
        for {set column 0} {$column < 4} {incr column} {
            set north [dict get $boxes $column]
            set south [dict get $boxes [expr {$column + 4}]]
            if {[$north xMin] != [$south xMin]} {
                fault "u_tile_$column and u_tile_[expr {$column + 4}] are not in one column"
            }
            if {$column < 3} {
                foreach row {0 4} {
                    set west [dict get $boxes [expr {$row + $column}]]
                    set east [dict get $boxes [expr {$row + $column + 1}]]
                    set channel [um [expr {[$east xMin] - [$west xMax]}]]
                    lappend channels [format %.3f $channel]
                    if {$channel > $channel_limit + 1e-6 || $channel <= 0} {
                        fault [format "the channel between u_tile_%d and u_tile_%d is %.3f um, over %.0f um" \
                            [expr {$row + $column}] [expr {$row + $column + 1}] $channel $channel_limit]
                    }
                }
            }
        }
        figure channels_um [join [lsort -unique $channels] ", "]
        set spine_bottom [tcl::mathfunc::max {*}[lmap index {4 5 6 7} {[dict get $boxes $index] yMax}]]
        set spine_top [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {[dict get $boxes $index] yMin}]]
        figure spine_um [format "%.3f to %.3f" [um $spine_bottom] [um $spine_top]]
        if {$spine_top <= $spine_bottom} {
            fault "the tile rows overlap, so there is no spine"
        }

        # channels of the south pins, west to east
        set channel_spans {}
        for {set column 0} {$column < 3} {incr column} {
            lappend channel_spans [[dict get $boxes $column] xMax] [[dict get $boxes [expr {$column + 1}]] xMin]
        }
    }

    # pins
    # The plan puts the clocks, resets, power good and register port in the
    # middle channel, and the scan of tiles 0, 1, 4 and 5 with scan_en in the
    # west one and of tiles 2, 3, 6 and 7 with test_mode in the east one. The
    # top's own eight chains split four and four.
    set own_chains [dict create west 0 east 0]
    foreach {name place} [signal_pins] {
        lassign $place side layer x y
        if {![info exists spine_bottom]} {
            break
        }
        if {[regexp {^bus_(in|out)\[} $name -> direction]} {
            set wanted [expr {$direction eq "in" ? "W" : "E"}]
            if {$side ne $wanted} {
                pin_fault bus_side "$name is on side $side, not $wanted"
            } elseif {$layer ni {M4 M6}} {
                pin_fault bus_layer "$name is on $layer, not M4 or M6"
            } elseif {$y < $spine_bottom || $y > $spine_top} {
                pin_fault bus_spine "$name at y [format %.3f [um $y]] is not within the spine"
            }
            continue
        }
        if {[regexp {^stream_(in|out)([0-3])_} $name -> direction stream]} {
            set over [dict get $boxes $stream]
            if {$side ne "N"} {
                pin_fault stream_side "$name is on side $side, not N"
            } elseif {$layer ne "M5"} {
                pin_fault stream_layer "$name is on $layer, not M5"
            } elseif {$x < [$over xMin] || $x > [$over xMax]} {
                pin_fault stream_place "$name at x [format %.3f [um $x]] is not above u_tile_$stream"
            }
            continue
        }
        set channel ""
        foreach {low high} $channel_spans label {west middle east} {
            if {$x >= $low && $x <= $high} {
                set channel $label
            }
        }
        set wanted middle
        if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
            set wanted [expr {($bit / 4) % 4 < 2 ? "west" : "east"}]
            if {$bit >= 32} {
                set wanted $channel
                if {$channel in {west east}} {
                    dict incr own_chains $channel
                }
            }
        } elseif {$name eq "scan_en"} {
            set wanted west
        } elseif {$name eq "test_mode"} {
            set wanted east
        }
        if {$side ne "S"} {
            pin_fault south_side "$name is on side $side, not S"
        } elseif {$layer ne "M5"} {
            pin_fault south_layer "$name is on $layer, not M5"
        } elseif {$channel eq "" || $channel ne $wanted} {
            pin_fault south_channel "$name at x [format %.3f [um $x]] is not in the $wanted channel"
        }
    }
    if {[dict get $own_chains west] != 8 || [dict get $own_chains east] != 8} {
        fault "the top's own scan pins split [dict get $own_chains west] west and [dict get $own_chains east] east, not 8 and 8"
    }
    dict for {kind count} $pin_faults {
        figure pin_faults_$kind $count
    }

    # supplies
    # Tiles take VDD_FAB and every other cell VDD_AON, with VSS shared.
    set wrong_supply 0
    foreach inst [$block getInsts] {
        set wanted [expr {[[$inst getMaster] getName] eq "fic_tile" ? "VDD_FAB" : "VDD_AON"}]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
            set expected [expr {$type eq "POWER" ? $wanted : "VSS"}]
            if {$name ne $expected} {
                incr wrong_supply
                if {$wrong_supply <= 5} {
                    fault "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] is on $name, not $expected"
                }
            }
        }
    }
    figure wrong_supply_pins $wrong_supply

    # region threshold mix, with the tile's cells from its own check
    set tile_figures [dict create]
    set file [open $::env(TARGETS_TILE_FIGURES)]
    foreach line [split [read $file] \n] {
        if {[llength $line] >= 2} {
            dict set tile_figures [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $file
    if {![dict exists $tile_figures tile_cells] || ![dict exists $tile_figures tile_slvt_share]} {
        fault "the tile's figures hold no cell count or SLVT share"
    } else {
        set tile_cells [dict get $tile_figures tile_cells]
        set tile_slvt [expr {round($tile_cells * [dict get $tile_figures tile_slvt_share])}]
        check_share region [expr {8 * $tile_cells + $logic_cells}] [expr {8 * $tile_slvt + $slvt_cells}]
    }

    # tile clock pins
    # The pins are timed with the tile's view, clocks propagated through the
    # top's tree, at the midpoint of early and late arrival.
    set ::clock_tree_built 1
    read_sdc $::env(TARGETS_SDC)
    source $kit(rc_file)
    if {[info exists ::env(TARGETS_SPEF_SS)] && $::env(TARGETS_SPEF_SS) ne ""} {
        read_spef -corner ss $::env(TARGETS_SPEF_SS)
        read_spef -corner ff $::env(TARGETS_SPEF_FF)
    } else {
        estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
        set arrivals {}
        for {set index 0} {$index < 8} {incr index} {
            with_output_to_variable text {report_arrival -scene $corner [get_pins u_tile_$index/fab_clk]}
            if {![regexp {\(fab_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                fault "no fab_clk arrival at u_tile_$index/fab_clk at $corner"
                continue
            }
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
        if {[llength $arrivals] != 8} {
            continue
        }
        set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        figure tile_clock_pins_${corner}_ps [join [lmap arrival $arrivals {format %.1f $arrival}] ", "]
        figure tile_clock_skew_${corner}_ps [format %.1f $skew]
        if {$skew > $skew_limit} {
            fault [format "skew between tile clock pins %.1f ps at %s, over %.0f ps" $skew $corner $skew_limit]
        }
    }
}
close $figures

if {$faults > 0} {
    puts "target check $level: $faults faults"
    exit 1
}
puts "target check $level passed"
