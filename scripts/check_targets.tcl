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

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# cells by kind
# Fillers and decaps are left out of the utilization, taps and end caps are
# counted, and only logic cells count toward the threshold mix. Spare cells
# count in the utilization, and apart from the logic cells.
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || [$master isFiller] || $type eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_spare $inst]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
        continue
    }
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
figure ${level}_spare_cells $spare_cells

# clock gating
# A flop is gated when its clock pin traces back to a clock port through
# buffers, inverters and at least one clock gate. It is enable-loaded when
# its own output feeds the logic cell that drives its D pin, or a logic cell
# one step behind that, as a hold multiplexer does. Buffers and inverters on
# the way do not count as a step, because synthesis puts them in to turn QN
# into Q.
source [file join [file dirname [info script]] ungated_banks.tcl]

proc master_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![dict exists $cell_kinds $name]} {
        set inputs [master_pins $master INPUT]
        set outputs [master_pins $master OUTPUT]
        if {[$master isBlock]} {
            set kind block
        } elseif {[string match ICG* $name]} {
            set kind gate
        } elseif {[$master isSequential] && "D" in $inputs && "CLK" in $inputs} {
            set kind flop
        } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
            set kind buffer
        } else {
            set kind logic
        }
        dict set cell_kinds $name [list $kind $inputs]
    }
    return [dict get $cell_kinds $name]
}
set cell_kinds [dict create]

# The driver of a net is an output pin, a port, or nothing.
proc driver {net} {
    global drivers
    set id [$net getId]
    if {![dict exists $drivers $id]} {
        set found ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set found [list pin $iterm]
            }
        }
        dict set drivers $id $found
    }
    return [dict get $drivers $id]
}
set drivers [dict create]

# Clock source of a clock net: the port it reaches and the gates on the way
proc clock_source {net} {
    global clock_sources
    set id [$net getId]
    if {[dict exists $clock_sources $id]} {
        return [dict get $clock_sources $id]
    }
    set found [list "" 0 "nothing drives [$net getName]"]
    lassign [driver $net] type source
    if {$type eq "port"} {
        set found [list $source 0 ""]
    } elseif {$type eq "pin"} {
        set inst [$source getInst]
        lassign [cell_kind [$inst getMaster]] kind inputs
        if {$kind in {gate buffer}} {
            set pin [$inst findITerm [expr {$kind eq "gate" ? "CLK" : [lindex $inputs 0]}]]
            if {[$pin getNet] ne "NULL"} {
                lassign [clock_source [$pin getNet]] port gates stop
                set found [list $port [expr {$gates + ($kind eq "gate")}] $stop]
            }
        } else {
            set found [list "" 0 "[string map {\\ {}} [$inst getName]] ([[$inst getMaster] getName])"]
        }
    }
    dict set clock_sources $id $found
    return $found
}
set clock_sources [dict create]

proc enable_loaded {flop} {
    set own {}
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend own [[$iterm getNet] getId]
        }
    }
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    set frontier [list [list $data 0]]
    set visited 0
    while {[llength $frontier] > 0 && [incr visited] <= 64} {
        set frontier [lassign $frontier next]
        lassign $next net steps
        lassign [driver $net] type pin
        if {$type ne "pin"} {
            continue
        }
        set inst [$pin getInst]
        lassign [cell_kind [$inst getMaster]] kind inputs
        if {$kind in {flop gate block}} {
            continue
        }
        set logic [expr {$kind eq "logic"}]
        incr steps $logic
        foreach input $inputs {
            set input_net [[$inst findITerm $input] getNet]
            if {$input_net eq "NULL"} {
                continue
            }
            if {[$input_net getId] in $own} {
                return 1
            }
            if {$steps < 2 || !$logic} {
                lappend frontier [list $input_net $steps]
            }
        }
    }
    return 0
}

# Bank of a flop: its name without the synthesis suffix ($_DFF_P_ and the
# like) and with the bit and entry indices of the register stripped, while
# the indices of the instances above it are kept.
proc bank_of {name} {
    set name [string map {\\ {}} $name]
    regsub {\$.*$} $name {} name
    set split [string last . $name]
    set register [string range $name [expr {$split + 1}] end]
    regsub -all {\[[0-9]+\]} $register {[*]} register
    return [string range $name 0 $split]$register
}

# Spare flops have their clock tied low and are counted apart.
set flops 0
set spare_flops 0
set gated 0
set untraced 0
set banks [dict create]
foreach inst [$block getInsts] {
    if {[lindex [cell_kind [$inst getMaster]] 0] ne "flop"} {
        continue
    }
    if {[is_spare $inst]} {
        incr spare_flops
        continue
    }
    incr flops
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        set source [list "" 0 "nothing on its clock pin"]
    } else {
        set source [clock_source $clock]
    }
    lassign $source port gates stop
    if {$port eq ""} {
        incr untraced
        if {$untraced <= 5} {
            fault "the clock of [string map {\\ {}} [$inst getName]] does not trace back to a clock port, it stops at $stop"
        }
    }
    if {$port ne "" && $gates > 0} {
        incr gated
        continue
    }
    set bank [bank_of [$inst getName]]
    if {![dict exists $banks $bank]} {
        dict set banks $bank [dict create flops 0 loaded 0 clock $port]
    }
    dict set banks $bank flops [expr {[dict get $banks $bank flops] + 1}]
    dict set banks $bank loaded [expr {[dict get $banks $bank loaded] + [enable_loaded $inst]}]
}
if {$untraced > 5} {
    fault "[expr {$untraced - 5}] more flops whose clock does not trace back to a clock port"
}
set ungated [expr {$flops - $gated}]
set loaded_flops 0
set loaded_banks 0
dict for {bank counts} $banks {
    if {[dict get $counts loaded] > 0} {
        incr loaded_flops [dict get $counts loaded]
        incr loaded_banks
    }
}
puts "clock gating $level: $flops flops, $gated gated, $ungated ungated ($loaded_flops enable-loaded in $loaded_banks banks)"
figure gated_flops $gated
figure ungated_flops $ungated
figure spare_flops $spare_flops

# ungated banks against the level's list
# A bank counts as enable-loaded when at least half of its flops are,
# because synthesis may fold a few bits of a register into other logic.
set listed [dict create]
foreach {pattern reason} $ungated_banks($level) {
    set glob [string map [list {[} {\[} {]} {\]}] $pattern]
    dict set listed $pattern [dict create glob $glob reason $reason banks 0 flops 0 loaded 0]
}
set small_banks 0
set small_flops 0
foreach bank [lsort -dictionary [dict keys $banks]] {
    set count [dict get $banks $bank flops]
    set loaded [dict get $banks $bank loaded]
    regsub -all {\[[0-9]+\]} $bank {[*]} family
    set entry ""
    dict for {pattern settings} $listed {
        if {[string match [dict get $settings glob] $family]} {
            set entry $pattern
            break
        }
    }
    if {$entry ne ""} {
        dict set listed $entry banks [expr {[dict get $listed $entry banks] + 1}]
        dict set listed $entry flops [expr {[dict get $listed $entry flops] + $count}]
        dict set listed $entry loaded [expr {[dict get $listed $entry loaded] + $loaded}]
        continue
    }
    if {$count < 8} {
        incr small_banks
        incr small_flops $count
        continue
    }
    set line "ungated bank $bank on [dict get $banks $bank clock]: $count flops, $loaded enable-loaded"
    if {2 * $loaded >= $count} {
        fault "$line, not on the list of ungated banks of the $level"
    } else {
        puts $line
    }
}
dict for {pattern settings} $listed {
    lassign [lmap key {banks flops loaded reason} {dict get $settings $key}] count_banks count_flops count_loaded reason
    if {$count_banks == 0} {
        fault "the list of ungated banks of the $level names $pattern, which holds no ungated flop"
    } else {
        puts "ungated banks $pattern: $count_flops flops in $count_banks banks, $count_loaded enable-loaded, listed ($reason)"
    }
}
if {$small_banks > 0} {
    puts "ungated banks under 8 flops, not listed: $small_flops flops in $small_banks banks"
}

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
    # The figure with the spare cells is held to the target, because they
    # fill the rows as any cell does. The one without them is the logic's.
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {$cell_area / $core_area}]
    figure utilization [format %.3f $utilization]
    figure utilization_without_spares [format %.3f [expr {($cell_area - $spare_area) / $core_area}]]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        fault [format "utilization %.3f is not within %.2f of %.2f (%.3f without spare cells)" $utilization \
            $utilization_tolerance $target_utilization [expr {($cell_area - $spare_area) / $core_area}]]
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

    # end-to-end static drop
    # Sign-off gives each level's drop at the peak workload, the top's from
    # the bumps to the tile pins and the tile's from its pins inward. The
    # drops along a path add, and static drop scales with the current, so
    # the sum is taken to 1.25 times the peak power.
    set drop_limit 3.0
    set power_scale 1.25
    set drop_paths {
        VDD_FAB {top VDD_FAB tile VDD}
        VDD_AON {top VDD_AON}
        VSS     {top VSS tile VSS}
    }

    # The layout tool's Tcl starts with an empty auto_path, so tcllib is
    # looked for along tclsh's.
    if {[catch {package require json}]} {
        catch {lappend auto_path {*}[exec tclsh << {puts $auto_path}]}
    }
    set drops [dict create]
    if {[catch {package require json} error]} {
        fault "no JSON reader for the sign-off reports: $error"
    } else {
        foreach report_level {tile top} variable {TARGETS_TILE_REPORT TARGETS_TOP_REPORT} {
            set path [expr {[info exists ::env($variable)] ? $::env($variable) : "build/signoff/fic_$report_level/report.json"}]
            if {![file readable $path]} {
                fault "no sign-off report $path for the end-to-end drop"
                continue
            }
            set file [open $path]
            set text [read $file]
            close $file
            if {[catch {json::json2dict $text} report] || [catch {dict get $report checks ir items} items]} {
                fault "the sign-off report $path holds no IR drop items"
                continue
            }
            # The top's VDD_FAB drop carries the tiles' current only when the
            # run counted their power, which it takes from the tile's own run.
            if {$report_level eq "top" && (![dict exists $report figures macro_power_mw]
                    || ![string is double -strict [dict get $report figures macro_power_mw]]
                    || [dict get $report figures macro_power_mw] <= 0)} {
                fault "the top sign-off report $path counts no power of the tiles, so its VDD_FAB drop leaves them out"
                continue
            }
            dict set drops $report_level [dict create]
            foreach item $items {
                if {[dict exists $item name] && [regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
                    dict set drops $report_level $rail [list $path [expr {[dict exists $item text] ? [dict get $item text] : ""}]]
                }
            }
        }
    }
    dict for {rail path} $drop_paths {
        set sum 0.0
        set terms {}
        foreach {report_level report_rail} $path {
            if {![dict exists $drops $report_level]} {
                set sum ""
                break
            }
            if {![dict exists $drops $report_level $report_rail]} {
                fault "the $report_level sign-off report has no drop/$report_rail item, so the end-to-end drop on $rail is unknown"
                set sum ""
                break
            }
            lassign [dict get $drops $report_level $report_rail] report text
            if {![regexp {^\s*([0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?)\s*%} $text -> percent]} {
                fault "the drop/$report_rail item of $report reads '$text', with no percent figure"
                set sum ""
                break
            }
            set sum [expr {$sum + $percent}]
            lappend terms "$percent % $report_level $report_rail"
        }
        if {$sum eq ""} {
            continue
        }
        set scaled [expr {$sum * $power_scale}]
        puts [format "end-to-end drop %s: %s = %.3f %% at peak power, %.3f %% at %.2f times (at most %.1f %%)" \
            $rail [join $terms " + "] $sum $scaled $power_scale $drop_limit]
        figure end_to_end_drop_${rail}_pct [format %.3f $scaled]
        if {$scaled > $drop_limit} {
            fault [format "end-to-end drop on %s is %.3f %% at %.2f times peak power, over %.1f %%" $rail $scaled $power_scale $drop_limit]
        }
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
