# A bad placed database made from a good one, with a fault in each target.
# The outline is changed alone, because it moves every pin off its edge, and
# so is the clock gating of the tile.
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

# Two of every five LVT logic cells become their SLVT twins. Spare cells
# are dont_touch, which bars a new master, and are left as they are.
proc raise_slvt {} {
    global block db
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} {
            continue
        }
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

# The clock gate of one frame replaced by a hold loop on the free-running
# clock, as synthesis builds an enable without a gate: each flop takes
# enable ? data : Q through an AO22, with Q from an inverter on QN.
if {$part eq "gating"} {
    set gate [$block findInst {g_word_out_frame\[0\].u_frame.u_clock_gate.u_icg}]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    set inverter [$db findMaster INVx1_ASAP7_75t_R]
    set mux [$db findMaster AO22x1_ASAP7_75t_R]
    lassign [$gate getLocation] x y

    proc add_cell {master name x y} {
        global block
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm VDD] connect [$block findNet VDD]
        [$inst findITerm VSS] connect [$block findNet VSS]
        return $inst
    }

    set hold [odb::dbNet_create $block bad_hold]
    set cell [add_cell $inverter bad_hold_inverter $x $y]
    [$cell findITerm A] connect $enable
    [$cell findITerm Y] connect $hold

    # flop clock pins behind the gate, through the tree's buffers
    proc clock_sinks {net} {
        set sinks {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
            } elseif {[[$pin getMTerm] getName] eq "CLK"} {
                lappend sinks $pin
            }
        }
        return $sinks
    }

    set count 0
    foreach pin [clock_sinks $gated] {
        set flop [$pin getInst]
        incr count
        $pin disconnect
        $pin connect $clock
        lassign [$flop getLocation] x y
        set data_pin [$flop findITerm D]
        set data [$data_pin getNet]
        set state [odb::dbNet_create $block bad_state_$count]
        set next [odb::dbNet_create $block bad_next_$count]
        set cell [add_cell $inverter bad_state_inverter_$count $x $y]
        [$cell findITerm A] connect [[$flop findITerm QN] getNet]
        [$cell findITerm Y] connect $state
        set cell [add_cell $mux bad_hold_mux_$count $x $y]
        [$cell findITerm A1] connect $enable
        [$cell findITerm A2] connect $data
        [$cell findITerm B1] connect $hold
        [$cell findITerm B2] connect $state
        [$cell findITerm Y] connect $next
        $data_pin disconnect
        $data_pin connect $next
    }
    puts "frame g_word_out_frame\[0\]: $count flops moved from the gate to a hold loop"
    odb::dbInst_destroy $gate
    write_db $::env(BREAK_OUTPUT)
    exit
}

raise_slvt

if {$level eq "tile"} {
    # a fifth of the logic cells removed, so the utilization falls
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]] && [incr count] % 5 == 0} {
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
