# A bad top netlist made from a good one, with one fault put in
source [file join [file dirname [info script]] .. .. flow lib kit.tcl]

set fault  $::env(BREAK_FAULT)
set target $::env(BREAK_TARGET)

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
    read_lef $lef
}
read_lef $::env(BREAK_TILE_LEF)
read_verilog $::env(BREAK_NETLIST)
link_design fic_top

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc find_inst {name} {
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no instance $name"
}

proc add_cell {master name inputs output} {
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm Y] connect $output
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

switch $fault {
    bypass-clamp {
        # a buffer in place of the clamp
        set clamp [find_inst $target]
        set data [[$clamp findITerm A] getNet]
        set output [[$clamp findITerm Y] getNet]
        odb::dbInst_destroy $clamp
        add_cell $buffer bad_bypass [list A $data] $output
    }
    shared-buffer {
        # an always-on buffer on the net of a tile output pin
        lassign [split $target /] tile pin
        set net [[[find_inst $tile] findITerm $pin] getNet]
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        set far [new_net bad_shared]
        foreach load $loads {
            $load disconnect
            $load connect $far
        }
        add_cell $buffer bad_shared_buffer [list A $net] $far
    }
    enable-from-tile {
        # the clamp's enable gated by a tile output
        set clamp [find_inst $target]
        set data [[$clamp findITerm A] getNet]
        set enable [$clamp findITerm B]
        set tile_net [[[find_inst u_tile_0] findITerm n_ctl_out\[5\]] getNet]
        set gated [new_net bad_enable]
        set old [$enable getNet]
        $enable disconnect
        $enable connect $gated
        add_cell [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] bad_enable_gate [list A $old B $tile_net] $gated
    }
    swap-bus {
        # a bit of bus stage 2 fed from the next bit
        set next [expr {$target + 1}]
        set stage [lsearch -inline -all -glob [lmap inst [$block getInsts] {string map {\\ {}} [$inst getName]}] \
            "u_bus_pipe.stage_2\\\[$target\\\]*"]
        set neighbour [lsearch -inline -all -glob [lmap inst [$block getInsts] {string map {\\ {}} [$inst getName]}] \
            "u_bus_pipe.stage_2\\\[$next\\\]*"]
        if {[llength $stage] != 1 || [llength $neighbour] != 1} {
            error "no single flop for bus bits $target and $next"
        }
        set data [[find_inst [lindex $stage 0]] findITerm D]
        $data disconnect
        $data connect [[[find_inst [lindex $neighbour 0]] findITerm D] getNet]
    }
    late-tile-clock {
        # six buffers in front of a tile's clock pin
        set pin [[find_inst $target] findITerm fab_clk]
        set net [$pin getNet]
        $pin disconnect
        for {set step 0} {$step < 6} {incr step} {
            set next [new_net bad_clock_$step]
            add_cell $buffer bad_clock_buffer_$step [list A $net] $next
            set net $next
        }
        $pin connect $net
    }
    default {
        error "unknown fault $fault"
    }
}

write_verilog $::env(BREAK_OUTPUT)
