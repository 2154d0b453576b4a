# Spare cell groups for metal-only changes

# Kinds of a group as {kind master count tie}, where tie names the net that the inputs take
set spare_mix {
    inv   INVx1_ASAP7_75t_L    2 lo
    nand2 NAND2xp5_ASAP7_75t_L 2 hi
    nor2  NOR2xp33_ASAP7_75t_L 2 lo
    aoi21 AOI21xp5_ASAP7_75t_L 1 hi
    oai21 OAI21xp5_ASAP7_75t_L 1 lo
    xor2  XOR2xp5_ASAP7_75t_L  1 lo
    xnor2 XNOR2xp5_ASAP7_75t_L 1 lo
    buf   BUFx2_ASAP7_75t_L    1 lo
    dff   SDFHx1_ASAP7_75t_L   1 lo
    tiehi TIEHIx1_ASAP7_75t_L  1 -
    tielo TIELOx1_ASAP7_75t_L  1 -
}

# Instance names of a group's kind: a kind with two cells numbers them
proc spare_names {group kind count} {
    set prefix [format spare_g%02d_%s $group $kind]
    if {$count == 1} {
        return [list $prefix]
    }
    set names {}
    for {set index 0} {$index < $count} {incr index} {
        lappend names ${prefix}_$index
    }
    return $names
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    return $master
}

# One group about a point in um. The cells are laid out beforehand in two rows centred on the
# point, so legalization moves them little.
proc insert_spare_group {group x y} {
    global spare_mix
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # tie cells and their nets
    set tie [dict create]
    foreach {side kind} {hi tiehi lo tielo} {
        set inst [odb::dbInst_create $block [spare_master [lindex [dict get $spare_mix $kind] 0]] [format spare_g%02d_%s $group $kind]]
        set net [odb::dbNet_create $block [format spare_g%02d_%s $group $side]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        dict set tie $side $net
    }

    # gates and the flop, each input on its tie net
    set cells {}
    foreach {kind master count side} $spare_mix {
        foreach name [spare_names $group $kind $count] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [odb::dbInst_create $block [spare_master $master] $name]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect [dict get $tie $side]
                    }
                }
            }
            lappend cells $inst
        }
    }

    # two rows about the point
    set height [[[lindex $cells 0] getMaster] getHeight]
    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set half [expr {$total / 2}]
    set left [expr {round($x * $dbu) - $half / 2}]
    set start $left
    set bottom [expr {round($y * $dbu) - $height}]
    foreach inst $cells {
        if {$start - $left >= $half && $bottom < round($y * $dbu)} {
            set start $left
            incr bottom $height
        }
        $inst setLocation $start $bottom
        $inst setPlacementStatus PLACED
        incr start [[$inst getMaster] getWidth]
    }

    # The flop stays free of dont_touch until the clock tree is built. The tie nets are held
    # too, or repair buffers their fanout.
    dict for {side net} $tie {
        $net setDoNotTouch 1
    }
    foreach inst $cells {
        if {![string match *_dff [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return [llength $cells]
}

# Every group of a level, numbered in the order of its places
proc insert_spares {places} {
    set group 0
    set cells 0
    foreach place $places {
        lassign $place x y
        incr cells [insert_spare_group $group $x $y]
        incr group
    }
    global_connect
    puts "Spare cells: $group groups, $cells cells"
}

proc spare_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# After the clock tree the spare flops are held like the rest of the spares.
proc hold_spare_flops {} {
    set flops 0
    foreach inst [spare_cells] {
        if {[string match *_dff [$inst getName]]} {
            $inst setDoNotTouch 1
            incr flops
        }
    }
    puts "Spare flops held: $flops"
}
