# Metal-only change: a change file applied to a routed database with spares, ties and rewiring
source [file join [file dirname [info script]] session.tcl]
set ::clock_tree_built 1
set started [clock seconds]
set start_db $::env(ECO_START)
set change_file $::env(ECO_CHANGE)

# A refused change leaves the run with an error and writes nothing
proc refuse {reason} {
    puts "ECO refused: $reason"
    exit 1
}

proc fail {reason} {
    puts "ECO failed: $reason"
    exit 1
}

# change file
# Each line is a directive with its arguments, or a comment. The header
# comment names the RTL change, so that no change file stands without it.
proc read_change_file {path} {
    if {![file readable $path]} {
        refuse "no change file at $path"
    }
    set in [open $path]
    set counts {net 1 disconnect 1 connect 2 rename 2}
    set header {}
    set directives {}
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        set text [string trim $line]
        if {[string match #* $text]} {
            if {[llength $directives] == 0 && [regexp {^#\s*rtl:\s*(.+)$} $text -> rtl]} {
                lappend header $rtl
            }
            continue
        }
        regsub {\s+#.*$} $text {} text
        if {$text eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $text]
        set directive [lindex $words 0]
        if {![dict exists $counts $directive]} {
            refuse "line $number: unknown directive '$directive' (a metal-only change has net, disconnect, connect and rename)"
        }
        set arguments [dict get $counts $directive]
        if {[llength $words] != $arguments + 1} {
            refuse "line $number: '$directive' takes $arguments arguments: $text"
        }
        lappend directives [list $number {*}$words]
    }
    close $in
    if {[llength $header] == 0} {
        refuse "$path has no '# rtl:' header naming the RTL change"
    }
    if {[llength $directives] == 0} {
        refuse "$path holds no directive"
    }
    return [list $header $directives]
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# INST/PIN, split at the last slash, since instance names hold slashes and dots
proc find_pin {number ref} {
    set block [ord::get_db_block]
    set cut [string last / $ref]
    if {$cut < 1} {
        refuse "line $number: '$ref' is no INST/PIN"
    }
    set name [string range $ref 0 [expr {$cut - 1}]]
    set pin [string range $ref [expr {$cut + 1}] end]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        refuse "line $number: no instance '$name' in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        refuse "line $number: [[$inst getMaster] getName] has no pin '$pin'"
    }
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        refuse "line $number: '$ref' is a supply pin"
    }
    return $iterm
}

# A dont_touch instance or net refuses new connections, so the flag is taken
# off for the edit and put back after it.
proc with_touch {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Every instance by its database id: master, place, orientation and status.
# Ids stay through a rename, names do not.
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc compare_cells {before when} {
    set now [cell_snapshot]
    set faults {}
    dict for {id cell} $before {
        if {![dict exists $now $id]} {
            lappend faults "instance $id ([lindex $cell 0]) removed"
        } elseif {[dict get $now $id] ne $cell} {
            set inst [odb::dbInst_getInst [ord::get_db_block] $id]
            lappend faults "[$inst getName]: $cell became [dict get $now $id]"
        }
    }
    dict for {id cell} $now {
        if {![dict exists $before $id]} {
            lappend faults "[[odb::dbInst_getInst [ord::get_db_block] $id] getName] ([lindex $cell 0]) added"
        }
    }
    if {[llength $faults] > 0} {
        refuse "[llength $faults] base cells changed $when, first [join [lrange $faults 0 4] {; }]"
    }
}

# Each net's wiring as its list of opcodes and points
proc wire_snapshot {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        set points {}
        if {$wire ne "NULL"} {
            set count [$wire count]
            for {set index 0} {$index < $count} {incr index} {
                lappend points [$wire getOpcode $index] [$wire getCoord $index]
            }
        }
        dict set wires [$net getId] $points
    }
    return $wires
}

proc touch {inst} {
    global touched_insts touched_spares
    dict set touched_insts [$inst getId] 1
    if {[is_spare $inst] && ![dict exists $touched_spares [$inst getId]]} {
        dict set touched_spares [$inst getId] [$inst getName]
    }
}

proc apply_directive {number directive arguments} {
    global touched_nets
    set block [ord::get_db_block]
    switch $directive {
        net {
            set name [lindex $arguments 0]
            if {[$block findNet $name] ne "NULL"} {
                refuse "line $number: net '$name' exists already"
            }
            odb::dbNet_create $block $name
            dict set touched_nets $name 1
            lappend ::new_nets $name
        }
        disconnect {
            set iterm [find_pin $number [lindex $arguments 0]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                refuse "line $number: [lindex $arguments 0] is on no net"
            }
            with_touch [list [$iterm getInst] $net] {
                $iterm disconnect
            }
            dict set touched_nets [$net getName] 1
            touch [$iterm getInst]
        }
        connect {
            lassign $arguments ref name
            set iterm [find_pin $number $ref]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                refuse "line $number: no net '$name' (a new net needs 'net $name' first)"
            }
            if {[$net isSpecial]} {
                refuse "line $number: '$name' is a supply net"
            }
            if {[$iterm getNet] ne "NULL"} {
                refuse "line $number: $ref is on [[$iterm getNet] getName], disconnect it first"
            }
            with_touch [list [$iterm getInst] $net] {
                $iterm connect $net
            }
            dict set touched_nets $name 1
            touch [$iterm getInst]
        }
        rename {
            lassign $arguments name new_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                refuse "line $number: no instance '$name' in the database"
            }
            if {![is_spare $inst]} {
                refuse "line $number: only a spare takes a new name, '$name' is a base cell"
            }
            if {[$block findInst $new_name] ne "NULL"} {
                refuse "line $number: an instance '$new_name' exists already"
            }
            touch $inst
            $inst rename $new_name
        }
    }
}

# Every touched net has one driver, and loads if it has a driver. Every input of
# a touched cell is on a net.
proc check_connections {} {
    global touched_nets touched_insts
    set block [ord::get_db_block]
    set faults {}
    foreach name [dict keys $touched_nets] {
        set net [$block findNet $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers > 1} {
            lappend faults "$name with $drivers drivers"
        } elseif {$drivers == 0 && $loads > 0} {
            lappend faults "$name with no driver"
        }
    }
    foreach id [dict keys $touched_insts] {
        set inst [odb::dbInst_getInst $block $id]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[$mterm getName] on no net"
            }
        }
    }
    if {[llength $faults] > 0} {
        refuse "the change leaves [join $faults {; }]"
    }
}

# Nets of the trees below some ports: through buffers and inverters, and
# through a clock gate's clock pin, down to the first other cell.
proc tree_nets {ports} {
    global kit
    set block [ord::get_db_block]
    set nets [dict create]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getId]]} {
            continue
        }
        dict set nets [$net getId] [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match $kit(clock_gates) $master]} {
                if {$pin ne "CLK"} {
                    continue
                }
            } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port]} {
                lappend ports [get_full_name $source]
            }
        }
    }
    return [lsort -unique $ports]
}

# database, liberty and constraints
load_liberty {ss tt ff}
read_db $start_db
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set extraction_rules $kit(platform)/rcx_patterns.rules

lassign [read_change_file $change_file] header directives
puts "ECO change file $change_file: [join $header { }]"

set cells_before [cell_snapshot]
set wires_before [wire_snapshot]
set nets_before [llength [$block getNets]]

# change
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists route_adjustment]} {
    foreach {layers share} $route_adjustment {
        set_global_routing_layer_adjustment $layers $share
    }
}
global_route -start_incremental

set touched_nets [dict create]
set touched_insts [dict create]
set touched_spares [dict create]
set new_nets {}
foreach line $directives {
    apply_directive [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}

# The test of the refusal plants a base cell change here.
if {[info exists ::env(ECO_PLANT)]} {
    source $::env(ECO_PLANT)
}
check_connections
compare_cells $cells_before "by the change"

# spares used: every touched spare whose output now drives a net
set used_spares {}
dict for {id name} $touched_spares {
    set inst [odb::dbInst_getInst $block $id]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend used_spares $name
            break
        }
    }
}

# held trees
# The router moves neighbours' wires to make room, clock trunks among them.
# Every clock net and every net of the scan_en and test_mode trees that the
# change does not connect to is made special for the route, so that the router
# takes its wires as fixed shapes, and is made a signal net again afterwards.
if {![info exists ::env(ECO_HOLD)]} {
    set ::env(ECO_HOLD) 1
}
set held_class [dict create]
foreach {class ports} [list clock [clock_ports] scan_enable {scan_en} test_mode {test_mode}] {
    dict for {id name} [tree_nets $ports] {
        if {![dict exists $held_class $id]} {
            dict set held_class $id $class
        }
    }
}
set held {}
dict for {id class} $held_class {
    set net [odb::dbNet_getNet $block $id]
    if {[dict exists $touched_nets [$net getName]] || [$net isSpecial] || $::env(ECO_HOLD) == 0} {
        continue
    }
    $net setSpecial
    lappend held $net
}
puts "ECO holds [llength $held] nets of the clock, scan_en and test_mode trees"

# reroute
# Only the touched nets lose their wires. The router may still move the wires
# of neighbours, which is why every net is compared afterwards.
foreach name [dict keys $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow(reports)/eco_metal.drc.rpt
foreach net $held {
    $net clearSpecial
}
compare_cells $cells_before "by the route"

# The test of the held nets plants a moved clock wire here.
if {[info exists ::env(ECO_PLANT_ROUTE)]} {
    source $::env(ECO_PLANT_ROUTE)
}

# router checks
set markers $flow(reports)/eco_metal.check.rpt
drt::check_drc -output_file $markers
set antenna_violations [check_antennas -report_file $flow(reports)/eco_metal.antennas.rpt]
if {[file size $markers] > 0 || $antenna_violations > 0} {
    fail "the route leaves router markers in $markers and $antenna_violations antenna violations"
}

# nets rerouted, by comparing every net's wiring
set wires_after [wire_snapshot]
set rerouted {}
dict for {id points} $wires_after {
    if {![dict exists $wires_before $id] || [dict get $wires_before $id] ne $points} {
        lappend rerouted [[odb::dbNet_getNet $block $id] getName]
    }
}
set untouched {}
set moved_class [dict create clock 0 scan_enable 0 test_mode 0 signal 0]
set held_moved {}
foreach name $rerouted {
    if {![dict exists $touched_nets $name]} {
        set id [[$block findNet $name] getId]
        set class [expr {[dict exists $held_class $id] ? [dict get $held_class $id] : "signal"}]
        dict incr moved_class $class
        lappend untouched [list $name $class]
        if {$class ne "signal"} {
            lappend held_moved $name
        }
    }
}
if {[llength $held_moved] > 0} {
    fail "the route moved [llength $held_moved] held nets, first [join [lrange $held_moved 0 4] {, }]"
}

# results
# The DEF is written before extraction, which drops the router's patches.
file mkdir $flow(results)
write_db  $flow(results)/final.odb
write_def $flow(results)/final.def
set physical_cells [expr {[info exists fill_cells] ? $fill_cells : {}}]
write_verilog -remove_cells $physical_cells $flow(results)/final.v

# scan chains
# The chain report is written anew from the changed database, so that a flop
# the change stitches in is counted where it is.
# Repair leaves buffers, hold cells and inverters in a chain, which are passed.
proc chain_flops {bit} {
    global kit
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set flops {}
    while {1} {
        set next {}
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq $kit(scan_input) && [$inst findITerm $kit(scan_enable)] ne "NULL"} {
                    lappend next $inst
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            fail "scan chain $bit forks at net [$net getName]"
        }
        set flop [lindex $next 0]
        if {$flop in $flops} {
            fail "scan chain $bit loops at [$flop getName]"
        }
        lappend flops $flop
        set net [[$flop findITerm $kit(scan_output)] getNet]
    }
    if {[llength $flops] == 0} {
        fail "scan chain $bit reaches no flop"
    }
    return $flops
}

if {[info exists scan_chain_ports]} {
    set chain_lines {}
    dict for {clock bits} $scan_chain_ports {
        foreach bit $bits {
            set flops [chain_flops $bit]
            lappend chain_lines [list $bit [format $scan_report_line $bit [llength $flops] $clock \
                [[lindex $flops 0] getName] [[lindex $flops end] getName]]]
        }
    }
    set out [open $flow(reports)/scan_chains.rpt w]
    foreach line [lsort -integer -index 0 $chain_lines] {
        puts $out [lindex $line 1]
    }
    close $out
}

# parasitics and timing at every corner
file mkdir $flow(results)/spef
set spef $flow(results)/spef/$design.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
}
set timing {}
foreach corner {ss tt ff} {
    lappend timing [format "%s setup_ps %.1f hold_ps %.1f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set changed_nets [get_nets [expr {[llength $new_nets] > 0 ? $new_nets : [dict keys $touched_nets]}]]
report_checks -path_delay max -corner ss -through $changed_nets -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $flow(reports)/eco_metal.setup.rpt
report_checks -path_delay min -corner ff -through $changed_nets -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $flow(reports)/eco_metal.hold.rpt

# report
set lines [list "ECO metal-only change of $design on $start_db" "rtl: [join $header { }]"]
lappend lines [format "%-22s %s" change_file $change_file]
lappend lines [format "%-22s %d" directives [llength $directives]]
lappend lines [format "%-22s %d" cells_changed 0]
lappend lines [format "%-22s %d" nets_added [expr {[llength [$block getNets]] - $nets_before}]]
lappend lines [format "%-22s %d" spares_used [llength $used_spares]]
lappend lines [format "%-22s %d" nets_touched [dict size $touched_nets]]
lappend lines [format "%-22s %d" nets_rerouted [llength $rerouted]]
lappend lines [format "%-22s %d" neighbours_rerouted [llength $untouched]]
lappend lines [format "%-22s %d" nets_held [llength $held]]
dict for {class count} $moved_class {
    lappend lines [format "%-22s %d" neighbours_$class $count]
}
lappend lines [format "%-22s %d" router_markers 0]
lappend lines [format "%-22s %d" antenna_violations $antenna_violations]
foreach line $timing {
    lappend lines $line
}
lappend lines [format "%-22s %d" seconds [expr {[clock seconds] - $started}]]
set out [open $flow(reports)/eco_metal.rpt w]
puts $out [join $lines \n]
set dbu [$block getDbUnitsPerMicron]
dict for {id name} $touched_spares {
    set inst [odb::dbInst_getInst $block $id]
    lassign [$inst getLocation] x y
    set used [expr {$name in $used_spares ? "used" : "rewired"}]
    puts $out [format "spare %s %s as %s %s at %.3f %.3f" $name $used [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # a spare flop's clock: its leaf net and how far that net's driver stands
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] driver_x driver_y
                puts $out [format "clock %s/%s %s driven by %s at %.1f um" $name [[$iterm getMTerm] getName] \
                    [$net getName] [[$driver getInst] getName] \
                    [expr {hypot($driver_x - $x, $driver_y - $y) / $dbu}]]
            }
        }
    }
}
foreach name [lsort [dict keys $touched_nets]] {
    puts $out "touched $name"
}
foreach item [lsort -index 0 $untouched] {
    puts $out "neighbour [lindex $item 0] [lindex $item 1]"
}
close $out
puts [join $lines \n]
