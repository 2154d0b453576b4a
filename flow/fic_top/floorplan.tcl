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
set south_y [snap_origin [dbu $south_margin] 1 $horizontal_pins $tile_height $horizontal_tracks R180]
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

# Every tile output that reaches always-on logic meets its clamp directly. The clamps keep their
# cell and the nets into them take no buffer, or repair would put an always-on cell ahead of the
# clamp, or rebuild the clamp.
set clamps 0
foreach inst [$block getInsts] {
    if {[regexp {^u_clamp_[a-z0-9_]+\.gen_bit\[[0-9]+\]\.u_and$} [string map {\\ {}} [$inst getName]]]} {
        $inst setDoNotTouch 1
        incr clamps
    }
}
set clamped_nets 0
foreach tile [$block getInsts] {
    if {![$tile isBlock]} {
        continue
    }
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            incr clamped_nets
        }
    }
}
puts "Floorplan: $clamps clamps and the $clamped_nets tile outputs into them kept as they are"

set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
set strip_bottom [expr {$north_y + $tile_height}]
puts [format "Floorplan: die %.3f x %.3f um, tile %.3f x %.3f um" \
    [um $die_width] [um $die_height] [um $tile_width] [um $tile_height]]
puts [format "Floorplan: columns at %s um, rows at %.3f (R180) and %.3f (R0) um" \
    [lmap x $column_x {format %.3f [um $x]}] [um $south_y] [um $north_y]]
puts [format "Floorplan: spine %.3f um, north strip %.3f um, south margin %.3f um" \
    [um [expr {$spine_top - $spine_bottom}]] [um [expr {$die_height - $strip_bottom}]] [um $south_y]]

# Rows and taps. The side margins carry only the loopbacks, so their row pieces, narrower than the
# channels' after the halo, are dropped.
tapcell -distance $tap_distance \
    -tapcell_master $kit(tap_cell) \
    -endcap_master $kit(tap_cell) \
    -halo_width_x $row_halo_x \
    -halo_width_y $row_halo \
    -row_min_width $row_min_width

# The channels' rows get their supply down M3 straps from the spine, the strip and the south margin,
# since M4 and M5 there belong to the links. Cells keep to the ends of each channel, within
# channel_reach of those straps. The rows in the middle of a channel keep their taps and are
# filled with fixed decap cells now, so that no other cell can be placed there. Taking the rows
# out would leave rows with gaps between them, on which the placement check stops.
set channel_middles {}
for {set column 0} {$column < 3} {incr column} {
    set east [expr {[lindex $column_x $column] + $tile_width}]
    set west [lindex $column_x [expr {$column + 1}]]
    foreach row_bottom [list $south_y $north_y] {
        lappend channel_middles [list $east [expr {$row_bottom + [dbu $channel_reach]}] \
            $west [expr {$row_bottom + $tile_height - [dbu $channel_reach]}]]
    }
}
proc inside {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}
set fill_masters [lmap name $channel_fill {[ord::get_db] findMaster $name}]
set fill_count 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set area ""
    foreach middle $channel_middles {
        if {[inside $row_box $middle]} {
            set area $middle
        }
    }
    if {$area eq ""} {
        continue
    }
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] == [$row_box yMin] && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    lappend taken [list [$row_box xMax] [$row_box xMax]]
    set x [$row_box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span gap_end next
        foreach master $fill_masters {
            while {$x + [$master getWidth] <= $gap_end} {
                set inst [odb::dbInst_create $block $master "CHANNEL_FILL_$fill_count"]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$row_box yMin]
                $inst setPlacementStatus FIRM
                set x [expr {$x + [$master getWidth]}]
                incr fill_count
            }
        }
        set x [expr {max($x, $next)}]
    }
}
puts "Floorplan: $fill_count fixed fill cells in the middles of the channels"

# Supplies
add_global_connection -net VDD_FAB -inst_pattern {^u_tile_[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -inst_pattern {^(?!u_tile_[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_FAB

# Always-on grid. It must leave the tiles' links their layers: the E and W links run on M4 through
# the channels, and the N and S links on M5 across the spine, the strip and the south margin. So
# M3 straps feed the rows everywhere, M4 straps lie across the spine and the south margin but never
# in the tile rows, and M5 straps only down the channels. The spine's cells over a tile column take
# their current along the M4 straps from the channels, which makes these straps the widest that M4
# allows.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 0.09 -pitch 5.4 -offset 1.0 \
    -nets {VDD_AON VSS}

# Pairs of straps centred in a band, as many as its height or width holds at the pitch
proc centred_pairs {layer low high width spacing pitch} {
    set pair [expr {2 * $width + $spacing}]
    set count [expr {max(1, int(floor(([um [expr {$high - $low}]] - $pair) / $pitch)) + 1)}]
    set span [expr {($count - 1) * $pitch + $pair}]
    set offset [um [expr {($low + $high) / 2 - [dbu $span] / 2 + [dbu $width] / 2}]]
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $offset -number_of_straps $count -nets {VDD_AON VSS}
}

set supply_band [dbu 3.6]
set m4_pitch 3.0
centred_pairs M4 [expr {$spine_bottom + [dbu 1.0]}] [expr {$spine_top - [dbu 1.0]}] 0.408 0.408 $m4_pitch
centred_pairs M4 0 $south_y 0.216 0.216 $m4_pitch

for {set column 0} {$column < 3} {incr column} {
    set east [expr {[lindex $column_x $column] + $tile_width}]
    set west [lindex $column_x [expr {$column + 1}]]
    centred_pairs M5 [expr {$east + [dbu 1.0]}] [expr {$west - [dbu 1.0]}] 0.504 0.504 3.0
}

# The side margins take a pair each too, which feeds the ends of the spine, where the bus port
# buffers sit. The edge loopbacks keep to the tiles' edges, clear of it.
centred_pairs M5 [dbu 1.0] [expr {[lindex $column_x 0] - [dbu 1.0]}] 0.504 0.504 3.0
centred_pairs M5 [expr {[lindex $column_x 3] + $tile_width + [dbu 1.0]}] [expr {$die_width - [dbu 1.0]}] \
    0.504 0.504 3.0

# M8 across: VDD_FAB and VSS over the tile rows, VDD_AON and VSS over the spine and the strip.
# Every strap keeps 1 um from its band's edges, as wide M8 needs 1 um of space, and 2 um is the
# widest that M8 allows. The strip takes three narrower pairs, so that its top and bottom rows
# lie within 2 um of M8 of both nets.
set bands [list \
    [list $south_y $spine_bottom {VDD_FAB VSS} 2.0] \
    [list $spine_bottom $spine_top {VDD_AON VSS} 2.0] \
    [list $north_y $strip_bottom {VDD_FAB VSS} 2.0] \
    [list $strip_bottom $die_height {VDD_AON VSS} 1.0]]
set m8_spacing 1.0
foreach band $bands {
    lassign $band bottom top nets width
    set pitch [expr {2 * ($width + $m8_spacing)}]
    set set_span [expr {[llength $nets] * $width + ([llength $nets] - 1) * $m8_spacing}]
    set count [expr {int(floor(([um [expr {$top - $bottom}]] - 2.0 - $set_span) / $pitch)) + 1}]
    set span [expr {($count - 1) * $pitch + $set_span}]
    set offset [um [expr {($bottom + $top) / 2 - [dbu $span] / 2 + [dbu $width] / 2}]]
    add_pdn_stripe -grid top -layer M8 -width $width -spacing $m8_spacing -pitch $pitch \
        -offset $offset -number_of_straps $count -nets $nets
}

# M9 upright, in step with the bump columns: under each bump centre lies a VDD_AON strap, VSS
# straps 3.125 um to each side and VDD_FAB straps 6.25 um to each side. The pattern starts half a
# pitch ahead of the first column, so that the bumps at the die's edges get both straps too.
source $flow(level)/bumps.tcl
set m9_pitch [expr {$bump_pitch / 4}]
set first_bump_x [lindex [lindex [bump_sites] 0] 1]
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing [expr {$m9_pitch / 4 - 2.0}] -pitch $m9_pitch \
    -offset [expr {fmod($first_bump_x - $m9_pitch / 2, $m9_pitch)}] -nets {VDD_FAB VSS VDD_AON VSS}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M4}
add_pdn_connect -grid top -layers {M4 M5}
# The stacks down from M8 hold at most eight rows of cuts, or six where they pass M4, so that their
# pads on the M6 and M4 in between stay within those layers' largest width across (640 and 480 nm).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The strip's cells over a tile column would otherwise reach M8 only through the channels. Stacked
# vias from each M3 strap to the M8 straps above it bring M8 down there, so the strip needs no M4
# straps. pdngen leaves out any stack that meets an obstruction, and while the grid is built,
# obstructions keep the stacks' M4 and M5 off the tile links, the tile pins, the edge loopbacks in
# the side margins beside the tile rows and the strip's pin rows. They also stop the channels' M5
# straps just above the south edge, so that every M5 track there can take a south pin, whose net
# steps aside on M4 below the strap.
add_pdn_connect -grid top -layers {M3 M8} -cut_pitch 0.078 -max_rows 6
set die_box [$block getDieArea]
set keep_out {}
foreach x $column_x {
    set x1 [expr {$x + $tile_width}]
    lappend keep_out [list M5 $x $spine_bottom $x1 $spine_top] \
        [list M5 $x [$die_box yMin] $x1 $south_y] \
        [list M5 $x $strip_bottom $x1 [expr {$strip_bottom + [dbu 1.0]}]] \
        [list M5 $x [expr {$die_height - [dbu 1.0]}] $x1 $die_height]
}
for {set column 0} {$column < 3} {incr column} {
    set east [expr {[lindex $column_x $column] + $tile_width}]
    set west [lindex $column_x [expr {$column + 1}]]
    lappend keep_out [list M4 $east $south_y $west $spine_bottom] [list M4 $east $north_y $west $strip_bottom] \
        [list M5 $east [$die_box yMin] $west [expr {[$die_box yMin] + [dbu [expr {$pin_reach + 0.1}]]}]]
}
set east_margin [expr {[lindex $column_x 3] + $tile_width}]
foreach {low high} [list 0 $spine_bottom $spine_top $die_height] {
    lappend keep_out [list M4 0 $low [lindex $column_x 0] $high] [list M4 $east_margin $low $die_width $high]
}
set obstructions [lmap box $keep_out {
    odb::dbObstruction_create $block [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 end]
}]

# Tiles: M7 stubs from the M8 straps down to the tiles' M6 straps, one pair for each pair of
# the tile's straps
define_pdn_grid -name tiles -macro -cells {fic_tile} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 1.0 -pitch 5.4 -offset 2.0 \
    -nets {VDD_FAB VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

pdngen -dont_add_pins -failed_via_report $flow(reports)/2_floorplan.failed_vias.rpt
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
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
    set reach [dbu $::pin_reach]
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

# South edge: the register port, clocks, resets and power good in the middle channel, and the scan
# pins in the channel beside their tiles, tiles 0, 1, 4 and 5 with scan_en to the west and tiles
# 2, 3, 6 and 7 with test_mode to the east. The top's own chains split four and four. Each group
# spreads out from its channel's centre line.
proc port_bits {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
proc scan_pins {bits} {
    set names {}
    foreach bit $bits {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    return $names
}
set west_bits {}
set east_bits {}
foreach tile {0 1 4 5} {
    lappend west_bits {*}[lmap chain {0 1 2 3} {expr {4 * $tile + $chain}}]
}
foreach tile {2 3 6 7} {
    lappend east_bits {*}[lmap chain {0 1 2 3} {expr {4 * $tile + $chain}}]
}
set south_groups [list \
    [list scan_en {*}[scan_pins [concat $west_bits {32 33 34 35}]]] \
    [list fab_clk bus_clk reg_clk fab_rst_n bus_rst_n reg_rst_n fab_pgood reg_req reg_we \
        {*}[port_bits reg_addr*] {*}[port_bits reg_wdata*] reg_ack {*}[port_bits reg_rdata*]] \
    [list test_mode {*}[scan_pins [concat $east_bits {36 37 38 39}]]]]
for {set column 0} {$column < 3} {incr column} {
    set low [expr {[lindex $column_x $column] + $tile_width}]
    set high [lindex $column_x [expr {$column + 1}]]
    set names [lindex $south_groups $column]
    set centre [expr {($low + $high) / 2}]
    place_edge_pins $names [lrepeat [llength $names] $centre] {M5} south $low $high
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
