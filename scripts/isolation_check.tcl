# Isolation of the fabric in the top's netlist
source [file join [file dirname [info script]] .. flow lib kit.tcl]

set clamp_cell    $::env(ISOLATION_CLAMP_CELL)
set clamp_count   $::env(ISOLATION_CLAMPS)
set enable_source $::env(ISOLATION_ENABLE)
set clamp_pattern {^u_clamp_[a-z0-9_]+\.gen_bit\[[0-9]+\]\.u_and$}
set shown_faults 10

foreach name {ISOLATION_NETLIST ISOLATION_UPF ISOLATION_TILE_LEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL $name '$::env($name)' cannot be read"
        exit 1
    }
}

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
    read_lef $lef
}
read_lef $::env(ISOLATION_TILE_LEF)
read_verilog $::env(ISOLATION_NETLIST)
link_design fic_top
read_upf -file $::env(ISOLATION_UPF)
set block [ord::get_db_block]

set faults [dict create]
proc fault {kind text} {
    global faults shown_faults
    dict incr faults $kind
    if {[dict get $faults $kind] <= $shown_faults} {
        puts "FAIL $text"
    }
}

# domains from the power intent
set fabric {}
foreach domain [$block getPowerDomains] {
    if {[$domain getName] eq "PD_FAB"} {
        set fabric [$domain getElements]
    }
}
if {[llength $fabric] == 0} {
    puts "FAIL the power intent has no domain PD_FAB with elements"
    exit 1
}
foreach name $fabric {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        fault domain "PD_FAB element $name is not a tile instance of the netlist"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fic_tile" && [$inst getName] ni $fabric} {
        fault domain "tile [$inst getName] is not in PD_FAB"
    }
}
puts "PD_FAB: [llength $fabric] tiles, the rest of fic_top in PD_AON"

proc in_fabric {inst} {
    expr {[$inst getName] in $::fabric}
}

# Names of the netlist's generate blocks keep their escapes in the database.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_clamp {inst} {
    regexp $::clamp_pattern [plain_name $inst]
}

proc describe {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# paths out of the fabric
# Every load of a tile output is the data input of a clamp, or else an input
# of a tile on a net that holds nothing of the top.
set reached [dict create]
set fabric_outputs 0
foreach name $fabric {
    set tile [$block findInst $name]
    if {$tile eq "NULL"} {
        continue
    }
    foreach iterm [$tile getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr fabric_outputs
        set net [$iterm getNet]
        set source [describe $iterm]
        set tile_loads {}
        set clamp_loads {}
        set other_loads {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[in_fabric $inst]} {
                lappend tile_loads $load
            } elseif {[is_clamp $inst]} {
                lappend clamp_loads $load
            } else {
                lappend other_loads $load
            }
        }
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {[llength $tile_loads] > 0} {
            foreach load [concat $clamp_loads $other_loads] {
                fault shared "always-on cell [describe $load] sits on the tile-to-tile net [$net getName] from $source"
            }
        }
        foreach load $other_loads {
            set inst [$load getInst]
            set onward [[$inst getFirstOutput] getNet]
            set to_tile [expr {$onward ne "NULL" && [llength [lmap next [$onward getITerms] \
                {expr {[in_fabric [$next getInst]] ? $next : [continue]}}]] > 0}]
            if {$to_tile} {
                fault shared "always-on cell [describe $load] ([[$inst getMaster] getName]) sits between $source and a tile"
            } else {
                fault unclamped "$source reaches always-on cell [describe $load] ([[$inst getMaster] getName]) without a clamp"
            }
        }
        foreach port $ports {
            fault unclamped "$source drives the output port $port without a clamp"
        }
        foreach load $clamp_loads {
            dict lappend reached [plain_name [$load getInst]] [[$load getMTerm] getName]
        }
    }
}
puts "tile outputs followed: $fabric_outputs, clamps reached: [dict size $reached]"

# clamps
# Repair may swap the two inputs of an AND cell, so the data input is the one
# whose cone holds a tile output and the enable is the other. Each cone is
# followed back through logic to registers, ports and tiles. The enable's
# cone must hold no tile output and must start at the clamp register.
proc input_cone {net depth} {
    global cones
    if {[dict exists $cones [$net getName]]} {
        return [dict get $cones [$net getName]]
    }
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found port [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set clocked [llength [lmap pin [$inst getITerms] \
            {expr {[[$pin getMTerm] getSigType] eq "CLOCK" ? $pin : [continue]}}]]
        if {[in_fabric $inst]} {
            lappend found tile [describe $driver]
        } elseif {$clocked} {
            lappend found register [plain_name $inst]
        } elseif {$depth > 32} {
            lappend found deep [plain_name $inst]
        } else {
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend found {*}[input_cone [$pin getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    dict set cones [$net getName] $found
    return $found
}

proc sources {cone wanted} {
    return [lmap {kind source} $cone {expr {$kind eq $wanted ? $source : [continue]}}]
}

set cones [dict create]
set clamps 0
set enable_roots [dict create]
foreach inst [$block getInsts] {
    if {![is_clamp $inst]} {
        continue
    }
    incr clamps
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {$master ne $clamp_cell} {
        fault cell "clamp $name is $master, not $clamp_cell"
    }
    set inputs [dict create]
    foreach pin {A B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set inputs $pin [input_cone [$iterm getNet] 0]
        }
    }
    if {[dict size $inputs] != 2} {
        fault enable "clamp $name has an input that is not connected"
        continue
    }
    set data_pins [lmap pin {A B} {expr {[llength [sources [dict get $inputs $pin] tile]] ? $pin : [continue]}}]
    if {[llength $data_pins] == 0} {
        fault data "clamp $name is fed by no tile output"
        continue
    }
    if {[llength $data_pins] == 1} {
        set enable [dict get {A B B A} $data_pins]
    } else {
        set enable B
        foreach pin {A B} {
            if {[lsearch -glob [sources [dict get $inputs $pin] register] $enable_source] >= 0} {
                set enable $pin
            }
        }
    }
    set cone [dict get $inputs $enable]
    foreach source [sources $cone tile] {
        fault enable "the enable of clamp $name depends on the tile output $source"
    }
    foreach source [sources $cone deep] {
        fault enable "the enable of clamp $name is too deep to follow at $source"
    }
    set registers [sources $cone register]
    set from_clamp_register [lsearch -glob $registers $enable_source]
    if {$from_clamp_register < 0} {
        fault enable "the enable of clamp $name does not come from a register $enable_source"
    } else {
        dict set enable_roots [lindex $registers $from_clamp_register] 1
    }
}
puts "clamps: $clamps of $clamp_count, enabled from [join [dict keys $enable_roots] {, }]"
if {$clamps != $clamp_count} {
    fault count "the netlist has $clamps clamps, not $clamp_count"
}

if {[dict size $faults] > 0} {
    dict for {kind count} $faults {
        puts "$kind: $count faults"
    }
    puts "isolation check: [tcl::mathop::+ {*}[dict values $faults]] faults"
    exit 1
}
puts "isolation check passed"
