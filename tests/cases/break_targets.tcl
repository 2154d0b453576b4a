# A bad placed database made from a good one, with a fault in each target.
# The outline is changed alone, because it moves every pin off its edge.
source [file join [file dirname [info script]] .. .. flow lib kit.tcl]

set level $::env(BREAK_LEVEL)
set part  $::env(BREAK_PART)
read_db $::env(BREAK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# A pin moved onto another edge or layer, keeping its size
proc move_pin {name side along {layer ""}} {
    global block die db
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    if {$layer eq ""} {
        set layer [[$box getTechLayer] getName]
    }
    set half_x [expr {[$box dx] / 2}]
    set half_y [expr {[$box dy] / 2}]
    switch $side {
        N {set x $along; set y [expr {[$die yMax] - $half_y}]}
        S {set x $along; set y [expr {[$die yMin] + $half_y}]}
        E {set x [expr {[$die xMax] - $half_x}]; set y $along}
        W {set x [expr {[$die xMin] + $half_x}]; set y $along}
    }
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [[$db getTech] findLayer $layer] \
        [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
}

proc pin_x {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc channel_centre {west east} {
    set low [[[$::block findInst $west] getBBox] xMax]
    set high [[[$::block findInst $east] getBBox] xMin]
    return [expr {($low + $high) / 2}]
}

# Two of every five LVT logic cells become their SLVT twins.
proc raise_slvt {} {
    global block db
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] || [incr count] % 5 > 1} {
            continue
        }
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
        }
    }
}

if {$part eq "outline"} {
    set height [expr {$level eq "tile" ? [$die xMax] : [$die yMax] * 13 / 10}]
    $block setDieArea [odb::new_Rect 0 0 [$die xMax] $height]
    write_db $::env(BREAK_OUTPUT)
    exit
}

raise_slvt

if {$level eq "tile"} {
    # a fifth of the logic cells removed, so the utilization falls
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 5 == 0} {
            odb::dbInst_destroy $inst
        }
    }

    # pins on the wrong side and layer
    move_pin n_word_out\[0\] W [dbu 20]
    move_pin e_word_in\[0\] E [dbu 20] M6
    move_pin scan_en N [pin_x scan_en]
}

if {$level eq "top"} {
    # a south tile mirrored instead of rotated, and a tile out of its column
    foreach name {u_tile_2 u_tile_6} {
        [$block findInst $name] setPlacementStatus PLACED
    }
    [$block findInst u_tile_6] setOrient MX
    set tile [$block findInst u_tile_2]
    lassign [$tile getLocation] x y
    $tile setLocation [expr {$x + [dbu 6]}] $y

    # pins out of the spine, off the north edge, on M3 and in the wrong channel
    move_pin bus_in\[0\] W [dbu 10]
    move_pin stream_in0_data\[0\] S [pin_x stream_in0_data\[0\]]
    move_pin fab_pgood S [pin_x fab_pgood] M3
    set west [channel_centre u_tile_0 u_tile_1]
    set middle [channel_centre u_tile_1 u_tile_2]
    set east [channel_centre u_tile_2 u_tile_3]
    move_pin bus_clk S $east
    move_pin scan_in\[32\] S [expr {[pin_x scan_in\[32\]] > $middle ? $west : $east}]

    # a clamp on the fabric's supply
    set clamp ""
    foreach inst [$block getInsts] {
        if {[string match {u_clamp_stream_0.gen_bit*} [string map {\\ {}} [$inst getName]]]} {
            set clamp $inst
            break
        }
    }
    # the flow keeps the clamps untouched, which also bars a new connection
    $clamp setDoNotTouch 0
    [$clamp findITerm VDD] connect [$block findNet VDD_FAB]

    # six buffers in front of the clock pin of u_tile_5
    set pin [[$block findInst u_tile_5] findITerm fab_clk]
    set net [$pin getNet]
    set buffer [$db findMaster BUFx2_ASAP7_75t_L]
    lassign [[$block findInst u_tile_5] getLocation] x y
    $pin disconnect
    for {set step 0} {$step < 6} {incr step} {
        set inst [odb::dbInst_create $block $buffer bad_clock_buffer_$step]
        $inst setLocation [expr {$x + [dbu 30] + $step * [dbu 2]}] [expr {$y + [dbu 60]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm VDD] connect [$block findNet VDD_AON]
        [$inst findITerm VSS] connect [$block findNet VSS]
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block bad_clock_$step]
        [$inst findITerm Y] connect $net
    }
    $pin connect $net
}

write_db $::env(BREAK_OUTPUT)
