# Tile links: nets that join tile pins alone, found by query

# Each link as {net layer kind}, kind "straight" for pins of two tiles that face each other
# across a channel or the spine, "loopback" for two pins on one tile's edge
proc tile_links {} {
    set links {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getBTermCount] > 0 || [$net isSpecial] || [$net getITermCount] != 2} {
            continue
        }
        set iterms [$net getITerms]
        if {![[[lindex $iterms 0] getInst] isBlock] || ![[[lindex $iterms 1] getInst] isBlock]} {
            continue
        }
        set pin [lindex [[[lindex $iterms 0] getMTerm] getMPins] 0]
        set layer [[lindex [$pin getGeometry] 0] getTechLayer]
        set kind [expr {[[lindex $iterms 0] getInst] eq [[lindex $iterms 1] getInst] ? "loopback" : "straight"}]
        lappend links [list $net $layer $kind]
    }
    return $links
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Line of a straight link as {axis position low high}: axis 0 for an upright wire at x, 1 for
# one across at y, and the span between its pin centres along the wire
proc link_line {net layer} {
    lassign [lmap iterm [$net getITerms] {pin_centre $iterm}] from to
    set axis [expr {[$layer getDirection] eq "VERTICAL" ? 0 : 1}]
    set along [expr {1 - $axis}]
    if {[lindex $from $axis] != [lindex $to $axis]} {
        error "tile link [$net getName] has pins off one [$layer getName] track"
    }
    set ends [lsort -integer [list [lindex $from $along] [lindex $to $along]]]
    return [list $axis [lindex $from $axis] {*}$ends]
}

# Shapes of a net as {via layer box}: its wires, or its route guides while it has none
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        foreach guide [$net getGuides] {
            lappend shapes [list 0 [$guide getLayer] [$guide getBox]]
        }
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        set copy [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$shape isVia]} {
            lappend shapes [list 1 [$shape getTechVia] $copy]
        } else {
            lappend shapes [list 0 [$shape getTechLayer] $copy]
        }
    }
    return $shapes
}

# A straight link jogs where it has a via, a second layer, or a shape off the line between its
# pins. A loopback turns by design, so it never counts.
proc link_jogs {net layer} {
    lassign [link_line $net $layer] axis line
    set shapes [net_shapes $net]
    if {[$net getWire] ne "NULL" && [llength $shapes] > 1} {
        return 1
    }
    foreach shape $shapes {
        lassign $shape via shape_layer box
        set low [expr {$axis == 0 ? [$box xMin] : [$box yMin]}]
        set high [expr {$axis == 0 ? [$box xMax] : [$box yMax]}]
        if {$via || $shape_layer ne $layer || $low > $line || $high < $line} {
            return 1
        }
    }
    return 0
}

# Each straight link without a wire becomes one wire on its pins' layer from pin centre to pin
# centre. The global router leaves nets that are wired already, and the detailed router keeps
# sound wires where it can.
proc route_straight_links {} {
    set count 0
    foreach link [tile_links] {
        lassign $link net layer kind
        if {$kind ne "straight" || [$net getWire] ne "NULL"} {
            continue
        }
        lassign [link_line $net $layer] axis line low high
        set from [expr {$axis == 0 ? [list $line $low] : [list $low $line]}]
        set to [expr {$axis == 0 ? [list $line $high] : [list $high $line]}]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint {*}$from
        $encoder addPoint {*}$to
        $encoder end
        incr count
    }
    puts "Tile links: $count straight links wired on their pins' layer"
    return $count
}

# The detailed router moves a few links aside where another net put a via on their track. Such a
# link is taken off its pins while the next detailed route runs, with an obstruction on its line,
# and the wires that lay on the line are taken up, so that their nets are routed around it.
# restore_links then puts the link back as a straight wire.
# Links moved once are held again in every later round, since two links beside one via site can
# otherwise take turns at being moved.
set held_links {}
set moved_links {}

proc straighten_links {} {
    global held_links moved_links
    set block [ord::get_db_block]
    set corridors {}
    set jogged {}
    set moved 0
    foreach link [tile_links] {
        lassign $link net layer kind
        if {$kind ne "straight"} {
            continue
        }
        if {[link_jogs $net $layer]} {
            incr moved
            dict set moved_links [$net getName] 1
        } elseif {![dict exists $moved_links [$net getName]]} {
            continue
        }
        lassign [link_line $net $layer] axis line low high
        set reach [$layer getPitch]
        lappend corridors [list $layer $axis [expr {$line - $reach}] [expr {$line + $reach}] $low $high]
        dict set jogged [$net getName] 1
        odb::dbWire_destroy [$net getWire]
        set half [expr {[$layer getWidth] / 2}]
        set box [expr {$axis == 0 ? [list [expr {$line - $half}] $low [expr {$line + $half}] $high] \
            : [list $low [expr {$line - $half}] $high [expr {$line + $half}]]}]
        set obstruction [odb::dbObstruction_create $block $layer {*}$box]
        set iterms [$net getITerms]
        set untouchable [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm $iterms {
            $iterm disconnect
        }
        lappend held_links [list $net $iterms $obstruction $untouchable]
    }
    if {$moved == 0} {
        restore_links
        return 0
    }

    set blocking {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set extent [[$net getWire] getBBox]
        set near 0
        foreach corridor $corridors {
            lassign $corridor layer axis across_low across_high low high
            lassign [expr {$axis == 0 ? [list [$extent xMin] [$extent xMax] [$extent yMin] [$extent yMax]] \
                : [list [$extent yMin] [$extent yMax] [$extent xMin] [$extent xMax]]}] box_low box_high along_low along_high
            if {$box_high > $across_low && $box_low < $across_high && $along_high > $low && $along_low < $high} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set hit 0
        foreach shape [net_shapes $net] {
            lassign $shape via object box
            foreach corridor $corridors {
                lassign $corridor layer axis across_low across_high low high
                if {$via} {
                    set on_layer [expr {[$object getTopLayer] eq $layer || [$object getBottomLayer] eq $layer}]
                } else {
                    set on_layer [expr {$object eq $layer}]
                }
                if {!$on_layer} {
                    continue
                }
                lassign [expr {$axis == 0 ? [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] \
                    : [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]}] box_low box_high along_low along_high
                if {$box_high > $across_low && $box_low < $across_high && $along_high > $low && $along_low < $high} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            lappend blocking $net
        }
    }
    foreach net $blocking {
        odb::dbWire_destroy [$net getWire]
    }
    puts "Tile links: $moved links moved aside, [dict size $jogged] held straight, [llength $blocking] nets in their way taken up"
    return $moved
}

proc restore_links {} {
    global held_links
    foreach held $held_links {
        lassign $held net iterms obstruction untouchable
        odb::dbObstruction_destroy $obstruction
        foreach iterm $iterms {
            $iterm connect $net
        }
        $net setDoNotTouch $untouchable
    }
    set held_links {}
    route_straight_links
}

# Jog count of the straight links by pin layer, with the loopbacks for reference
proc report_link_jogs {file} {
    set counts [dict create]
    foreach link [tile_links] {
        lassign $link net layer kind
        set key $kind/[$layer getName]
        foreach item {nets jogs unwired} {
            dict incr counts $key/$item 0
        }
        dict incr counts $key/nets
        if {[$net getWire] eq "NULL"} {
            dict incr counts $key/unwired
        }
        if {$kind eq "straight"} {
            dict incr counts $key/jogs [link_jogs $net $layer]
        }
    }
    set lines [list [format "%-16s %6s %6s %8s" links nets jogs unwired]]
    set straight_jogs 0
    foreach key [lsort -unique [lmap {name value} $counts {file dirname $name}]] {
        lappend lines [format "%-16s %6d %6s %8d" $key [dict get $counts $key/nets] \
            [expr {[string match straight/* $key] ? [dict get $counts $key/jogs] : "-"}] \
            [dict get $counts $key/unwired]]
        if {[string match straight/* $key]} {
            incr straight_jogs [dict get $counts $key/jogs]
        }
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts "Tile links:\n[join $lines \n]"
    return $straight_jogs
}
