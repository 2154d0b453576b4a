# Interconnect region top: two rows of tiles around the always-on spine, rows,
# taps, power grid, bumps, pins and the bus stage regions
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

set tile_master [[ord::get_db] findMaster fic_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# The tracks are those of the first outline, whose origin the final one keeps
proc track_pattern {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
}

# Pin centres of the tile on one layer, along the axis across the layer
proc tile_pin_centres {layer_name} {
    set centres {}
    foreach mterm [$::tile_master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
                    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
                } else {
                    lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    return $centres
}

# Tile pins off the track grid for an origin and orientations
proc pins_off_track {origin centres size pattern orients} {
    lassign $pattern track_origin step
    set count 0
    foreach centre $centres {
        foreach orient $orients {
            set position [expr {$orient eq "R0" ? $origin + $centre : $origin + $size - $centre}]
            if {($position - $track_origin) % $step != 0} {
                incr count
            }
        }
    }
    return $count
}

# Origin on the site grid nearest the target that puts the tile's pins on tracks
proc snap_origin {target grid centres size pattern orients} {
    set start [expr {round(double($target) / $grid) * $grid}]
    set best $start
    set best_count [pins_off_track $start $centres $size $pattern $orients]
    for {set step 1} {$step < 64 && $best_count > 0} {incr step} {
        foreach origin [list [expr {$start + $step * $grid}] [expr {$start - $step * $grid}]] {
            set count [pins_off_track $origin $centres $size $pattern $orients]
            if {$count < $best_count} {
                set best $origin
                set best_count $count
            }
        }
    }
    if {$best_count > 0} {
        puts "WARNING: $best_count tile pin positions off the track grid at [um $best]"
    }
    return $best
}

# Tile columns share x in both rows; the rows differ in orientation
set vertical_pins [tile_pin_centres M5]
set horizontal_pins [tile_pin_centres M4]
set vertical_tracks [track_pattern M5]
set horizontal_tracks [track_pattern M4]

set column_x {}
set target [dbu $side_margin]
for {set column 0} {$column < 4} {incr column} {
    set x [snap_origin $target $site_width $vertical_pins $tile_width $vertical_tracks {R0 R180}]
    lappend column_x $x
    set target [expr {$x + $tile_width + [dbu $channel_width]}]
}
set south_y [snap_origin [dbu $side_margin] 1 $horizontal_pins $tile_height $horizontal_tracks R180]
set north_y [snap_origin [expr {$south_y + $tile_height + [dbu $spine_height]}] \
    1 $horizontal_pins $tile_height $horizontal_tracks R0]

set die_width [expr {[lindex $column_x 3] + $tile_width + [dbu $side_margin]}]
set die_width [expr {(($die_width + $site_width - 1) / $site_width) * $site_width}]
set die_height [expr {$north_y + $tile_height + [dbu $strip_height]}]
set die_height [expr {(($die_height + $row_height - 1) / $row_height) * $row_height}]

# Final die. The core keeps one row off the north and south edges, so that the supply rails at
# its edges stay inside the die.
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list 0 [um $row_height] [um $die_width] [um [expr {$die_height - $row_height}]]]
source $kit(tracks_file)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tiles
for {set column 0} {$column < 4} {incr column} {
    set x [um [lindex $column_x $column]]
    place_macro -macro_name u_tile_$column -location [list $x [um $north_y]] -orientation R0 -exact
    place_macro -macro_name u_tile_[expr {$column + 4}] -location [list $x [um $south_y]] -orientation R180 -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Tile-to-tile links and the edge loopbacks stay plain wires, since no always-on cell may sit on
# a net that only VDD_FAB drives and reads
set links 0
foreach net [$block getNets] {
    if {[$net getBTermCount] > 0 || [$net isSpecial] || [$net getITermCount] < 2} {
        continue
    }
    set tiles_only 1
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isBlock]} {
            set tiles_only 0
            break
        }
    }
    if {$tiles_only} {
        $net setDoNotTouch 1
        incr links
    }
}
puts "Floorplan: $links tile links without cells"

set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
set strip_bottom [expr {$north_y + $tile_height}]
puts [format "Floorplan: die %.3f x %.3f um, tile %.3f x %.3f um" \
    [um $die_width] [um $die_height] [um $tile_width] [um $tile_height]]
puts [format "Floorplan: columns at %s um, rows at %.3f (R180) and %.3f (R0) um" \
    [lmap x $column_x {format %.3f [um $x]}] [um $south_y] [um $north_y]]
puts [format "Floorplan: spine %.3f um, north strip %.3f um, south margin %.3f um" \
    [um [expr {$spine_top - $spine_bottom}]] [um [expr {$die_height - $strip_bottom}]] [um $south_y]]

# Rows and taps; the halo takes the rows out of the side margins, which carry only the loopbacks
tapcell -distance $tap_distance \
    -tapcell_master $kit(tap_cell) \
    -endcap_master $kit(tap_cell) \
    -halo_width_x $side_margin \
    -halo_width_y $row_halo

# Supplies
add_global_connection -net VDD_FAB -inst_pattern {^u_tile_[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -inst_pattern {^(?!u_tile_[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_FAB

# Always-on grid. It must leave the tiles' links their layers: the E and W links run on M4 through
# the channels, and the N and S links on M5 across the spine, the strip and the south margin. So
# M3 straps feed the rows everywhere, M4 and M8 straps lie only along the edges of the spine, in
# the strip and in the south margin, and M5 straps only down the channels. The middle of the
# spine stays free of supply vias on M6 and M7 for the bus.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 0.09 -pitch 5.4 -offset 1.0 \
    -nets {VDD_AON VSS}

# Offset of the first strap centre that centres a set of straps on a line
proc set_offset {centre width spacing count pitch} {
    set span [expr {($count - 1) * $pitch + 2 * $width + $spacing}]
    return [um [expr {$centre - [dbu $span] / 2 + [dbu $width] / 2}]]
}

set supply_band [dbu 3.6]
set m4_lines [list \
    [expr {$spine_bottom + $supply_band / 2}] \
    [expr {$spine_top - $supply_band / 2}] \
    [expr {($strip_bottom + $die_height) / 2}] \
    [expr {$south_y / 2}]]
foreach centre $m4_lines {
    add_pdn_stripe -grid top -layer M4 -width 0.216 -spacing 0.216 -pitch 5.0 \
        -offset [set_offset $centre 0.216 0.216 1 5.0] -number_of_straps 1 -nets {VDD_AON VSS}
}

for {set column 0} {$column < 3} {incr column} {
    set east [expr {[lindex $column_x $column] + $tile_width}]
    set centre [expr {($east + [lindex $column_x [expr {$column + 1}]]) / 2}]
    add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.216 -pitch 5.0 \
        -offset [set_offset $centre 0.216 0.216 1 5.0] -number_of_straps 1 -nets {VDD_AON VSS}
}

# M8 across: VDD_FAB and VSS over the tile rows, one VDD_AON strap along the spine's south edge and
# one VSS strap along its north edge, and both in the strip. Every strap keeps 1 um from its band's
# edges, as wide M8 needs 1 um of space.
set m8_width 1.6
set m8_spacing 1.525
set m8_pitch [expr {2 * ($m8_width + $m8_spacing)}]
set bands [list \
    [list $south_y $spine_bottom {VDD_FAB VSS}] \
    [list $spine_bottom [expr {$spine_bottom + $supply_band}] VDD_AON] \
    [list [expr {$spine_top - $supply_band}] $spine_top VSS] \
    [list $north_y $strip_bottom {VDD_FAB VSS}] \
    [list $strip_bottom $die_height {VDD_AON VSS}]]
foreach band $bands {
    lassign $band bottom top nets
    set set_span [expr {[llength $nets] * $m8_width + ([llength $nets] - 1) * $m8_spacing}]
    set count [expr {int(floor(([um [expr {$top - $bottom}]] - 2.0 - $set_span) / $m8_pitch)) + 1}]
    set span [expr {($count - 1) * $m8_pitch + $set_span}]
    set offset [um [expr {($bottom + $top) / 2 - [dbu $span] / 2 + [dbu $m8_width] / 2}]]
    add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
        -offset $offset -number_of_straps $count -nets $nets
}

# M9 upright, in step with the bump columns: under each bump centre lies a VDD_AON strap, VSS
# straps 3.125 um to each side and VDD_FAB straps 6.25 um to each side
source $flow(level)/bumps.tcl
set m9_pitch [expr {$bump_pitch / 4}]
set first_bump_x [lindex [lindex [bump_sites] 0] 1]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.525 -pitch $m9_pitch \
    -offset [expr {fmod($first_bump_x, $m9_pitch)}] -nets {VDD_AON VSS VDD_FAB VSS}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M4}
add_pdn_connect -grid top -layers {M4 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 stubs from the M8 straps down to the tiles' M6 straps
define_pdn_grid -name tiles -macro -cells {fic_tile} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0 \
    -nets {VDD_FAB VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

pdngen -dont_add_pins
foreach net {VDD_AON VDD_FAB VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Tile clock gates: each sits in the spine's row next to its tile's clock pin, the end of its
# column's branch, so that the gated net to the tile stays short. A fixed cell must also clear the
# M3 straps, whose vias to the rails the legalizer would have avoided.
proc place_fixed {inst x y} {
    set row ""
    foreach candidate [$::block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] > $x} {
            set row $candidate
            break
        }
    }
    if {$row eq ""} {
        error "no row at ([um $x], [um $y]) for [$inst getName]"
    }
    set row_box [$row getBBox]
    set blockers {}
    foreach other [$::block getInsts] {
        if {$other ne $inst && [$other isFixed]} {
            set box [$other getBBox]
            lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set clearance [dbu 0.1]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M3"
                    && [$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
                    lappend blockers [list [expr {[$box xMin] - $clearance}] [$box yMin] \
                        [expr {[$box xMax] + $clearance}] [$box yMax]]
                }
            }
        }
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    for {set step 0} {$step < 200} {incr step} {
        $inst setLocation $x [$row_box yMin]
        set mine [$inst getBBox]
        set free 1
        foreach theirs $blockers {
            lassign $theirs x0 y0 x1 y1
            if {$x0 < [$mine xMax] && $x1 > [$mine xMin] && $y0 < [$mine yMax] && $y1 > [$mine yMin]} {
                set free 0
                break
            }
        }
        if {$free} {
            break
        }
        set x [expr {$x + ($step % 2 ? 1 : -1) * ($step + 1) * $site}]
    }
    $inst setPlacementStatus FIRM
}

foreach tile [$block getInsts] {
    if {![$tile isBlock]} {
        continue
    }
    set pin [[$tile findITerm fab_clk] getBBox]
    set gate [[[[$tile findITerm fab_clk] getNet] getFirstOutput] getInst]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$gate getMaster] getWidth]) / 2}]
    if {[$tile getOrient] eq "R180"} {
        set y [expr {[$pin yMax] + [dbu $row_halo] + $row_height}]
    } else {
        set y [expr {[$pin yMin] - [dbu $row_halo] - $row_height}]
    }
    place_fixed $gate $x $y
    puts [format "Clock gate %s at (%.2f, %.2f) um for %s" [$gate getName] [um [[$gate getBBox] xMin]] \
        [um [[$gate getBBox] yMin]] [$tile getName]]
}

write_bump_map $flow(results)

# Pins go on free tracks nearest the wanted spot, clear of supply straps at the edge and with gap
# tracks between them
proc edge_slots {layer_name edge} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set die [$::block getDieArea]
    set reach [dbu 1.0]
    set clearance [expr {2 * [$layer getPitch] + [$layer getWidth]}]
    if {$edge in {north south}} {
        set edge_box [expr {$edge eq "south" ? [list [$die xMin] 0 [$die xMax] $reach] \
            : [list [$die xMin] [expr {[$die yMax] - $reach}] [$die xMax] [$die yMax]]}]
        set tracks [$grid getGridX]
    } else {
        set edge_box [expr {$edge eq "west" ? [list 0 [$die yMin] $reach [$die yMax]] \
            : [list [expr {[$die xMax] - $reach}] [$die yMin] [$die xMax] [$die yMax]]}]
        set tracks [$grid getGridY]
    }
    lassign $edge_box edge_x0 edge_y0 edge_x1 edge_y1
    set blocked {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {[$box xMax] < $edge_x0 || [$box xMin] > $edge_x1 || [$box yMax] < $edge_y0 || [$box yMin] > $edge_y1} {
                    continue
                }
                if {$edge in {north south}} {
                    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                } else {
                    lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                }
            }
        }
    }
    set slots {}
    foreach track $tracks {
        set free 1
        foreach span $blocked {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots $track
        }
    }
    return $slots
}

proc place_edge_pins {names wanted layers edge low high {gap 1}} {
    set die [$::block getDieArea]
    foreach name $names target $wanted {
        set best ""
        foreach layer $layers {
            set key $layer/$edge
            if {![info exists ::pin_slots($key)]} {
                set ::pin_slots($key) [edge_slots $layer $edge]
            }
            set slots $::pin_slots($key)
            set index [lsearch -sorted -integer -bisect $slots $target]
            foreach candidate [list $index [expr {$index + 1}]] {
                for {set step 0} {$step < [llength $slots]} {incr step} {
                    set position [expr {$candidate == $index ? $index - $step : $index + 1 + $step}]
                    if {$position < 0 || $position >= [llength $slots]} {
                        break
                    }
                    set slot [lindex $slots $position]
                    if {$slot < $low || $slot > $high} {
                        break
                    }
                    if {[info exists ::pin_used($key/$position)]} {
                        continue
                    }
                    set distance [expr {abs($slot - $target)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $layer $position $slot]
                    }
                    break
                }
            }
        }
        if {$best eq ""} {
            error "no free $edge slot for pin $name"
        }
        lassign $best distance layer position slot
        for {set neighbour [expr {$position - $gap}]} {$neighbour <= $position + $gap} {incr neighbour} {
            set ::pin_used($layer/$edge/$neighbour) 1
        }
        switch $edge {
            north {set location [list $slot [$die yMax]]}
            south {set location [list $slot [$die yMin]]}
            west {set location [list [$die xMin] $slot]}
            east {set location [list [$die xMax] $slot]}
        }
        place_pin -pin_name $name -layer $layer -location [lmap value $location {um $value}] -force_to_die_boundary
    }
}

proc tile_pin_x {tile pin} {
    set iterm [[$::block findInst $tile] findITerm $pin]
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# North edge: each stream pin above the tile pin that its unit drives or reads
for {set k 0} {$k < 4} {incr k} {
    set tile u_tile_$k
    set names {}
    set wanted {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names stream_in${k}_data\[$bit\] stream_out${k}_data\[$bit\]
        lappend wanted [tile_pin_x $tile n_word_in\[$bit\]] [tile_pin_x $tile n_word_out\[$bit\]]
    }
    lappend names stream_in${k}_valid stream_in${k}_ready stream_out${k}_valid stream_out${k}_ready
    lappend wanted [tile_pin_x $tile n_ctl_in\[0\]] [tile_pin_x $tile n_ctl_out\[1\]] \
        [tile_pin_x $tile n_ctl_out\[0\]] [tile_pin_x $tile n_ctl_in\[1\]]
    set low [lindex $column_x $k]
    place_edge_pins $names $wanted {M5} north $low [expr {$low + $tile_width}]
}

# South edge: register port in the west channel, clocks and resets in the middle one, test in the
# east one, each group spreading out from the channel's centre line
proc port_bits {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

set south_groups [list \
    [list reg_clk reg_rst_n reg_req reg_we {*}[port_bits reg_addr*] {*}[port_bits reg_wdata*] \
        reg_ack {*}[port_bits reg_rdata*]] \
    [list fab_clk bus_clk fab_rst_n bus_rst_n fab_pgood scan_en test_mode] \
    [list {*}[port_bits scan_in*] {*}[port_bits scan_out*]]]
for {set column 0} {$column < 3} {incr column} {
    set low [expr {[lindex $column_x $column] + $tile_width}]
    set high [lindex $column_x [expr {$column + 1}]]
    set names [lindex $south_groups $column]
    set centre [expr {($low + $high) / 2}]
    place_edge_pins $names [lrepeat [llength $names] $centre] {M5 M3} south $low $high
}

# West and east edges: bus bit i enters and leaves at the same height, on M4 and M6 in turn,
# spread over the spine; M6 keeps to the middle, clear of the supply vias
set bus_width [llength [get_ports bus_in*]]
set bus_ranges [list \
    M4 [expr {$spine_bottom + [dbu 0.5]}] [expr {$spine_top - [dbu 0.5]}] \
    M6 [expr {$spine_bottom + $supply_band}] [expr {$spine_top - $supply_band}]]
foreach {layer bus_low bus_high} $bus_ranges first {0 1} {
    set names {}
    set wanted {}
    set count [expr {$bus_width / 2}]
    for {set bit $first} {$bit < $bus_width} {incr bit 2} {
        lappend names bus_in\[$bit\]
        lappend wanted [expr {round($bus_low + ($bit / 2 + 0.5) * ($bus_high - $bus_low) / $count)}]
    }
    place_edge_pins $names $wanted $layer west $bus_low $bus_high 0
    foreach name $names {
        set bterm [$block findBTerm $name]
        set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        regsub bus_in $name bus_out out_name
        place_edge_pins [list $out_name] [list $y] $layer east $y $y 0
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
        error "pin [$bterm getName] has no place"
    }
}

# Bus stages in the spine, stage 1 a third in from the west and stage 2 a third in from the east
proc fence_cells {name cells centre_x low high} {
    set cells [lsearch -all -inline -not -exact [lmap cell $cells {get_full_name $cell}] ""]
    set area 0
    foreach cell $cells {
        set master [[$::block findInst $cell] getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set width [expr {max([dbu 10.0], round(2.0 * $area / ($high - $low)))}]
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$centre_x - $width / 2}] $low [expr {$centre_x + $width / 2}] $high
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst [$::block findInst $cell]
    }
    puts [format "Region %s: %d cells, %.1f um wide" $name [llength $cells] [um $width]]
}

# The scan swap that follows this script makes every flop anew, which drops it from its group,
# so the stages join their regions as the floorplan is saved.
rename save_stage save_stage_plain
proc save_stage {stage} {
    global block die_width spine_bottom spine_top
    set stage_1 [get_fanout -from [get_ports bus_in*] -endpoints_only -only_cells]
    set stage_2 [get_fanin -to [get_ports bus_out*] -startpoints_only -only_cells]
    fence_cells bus_stage_1 $stage_1 [expr {$die_width / 3}] $spine_bottom $spine_top
    fence_cells bus_stage_2 $stage_2 [expr {2 * $die_width / 3}] $spine_bottom $spine_top
    save_stage_plain $stage
}
