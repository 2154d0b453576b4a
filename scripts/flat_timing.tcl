# Flat timing of the region in one mode, each tile's netlist and parasitics
# under its instance
source [file join [file dirname [info script]] .. flow lib kit.tcl]

set mode    $::env(FLAT_MODE)
set run     $::env(FLAT_RUN)
set out_dir $::env(FLAT_OUT)
set corners {ss ff}
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set skew_limit 20.0
file mkdir $out_dir

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}

set inputs {FLAT_TILE_NETLIST FLAT_TOP_NETLIST}
foreach corner $corners {
    lappend inputs FLAT_TILE_SPEF_[string toupper $corner] FLAT_TOP_SPEF_[string toupper $corner]
}
foreach name $inputs {
    if {![file readable $::env($name)]} {
        puts "FAIL $name '$::env($name)' cannot be read"
        exit 1
    }
}

# Parasitics older than their netlist belong to an earlier layout.
foreach level {TILE TOP} {
    foreach corner $corners {
        set spef $::env(FLAT_${level}_SPEF_[string toupper $corner])
        set netlist $::env(FLAT_${level}_NETLIST)
        if {[file mtime $spef] < [file mtime $netlist]} {
            puts "FAIL $spef is older than $netlist"
            exit 1
        }
    }
}

# libraries and netlists
define_corners {*}$corners
foreach corner $corners {
    foreach lib [kit_liberty $corner] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fic_top

# A tile left as a black box would time as an empty box and pass.
foreach tile $tiles {
    set cells [llength [get_cells -quiet $tile/*]]
    if {$cells < 1000} {
        puts "FAIL $tile holds $cells cells, so the tile netlist was not linked under it"
        exit 1
    }
}

# parasitics of each corner
foreach corner $corners {
    set tag [string toupper $corner]
    foreach tile $tiles {
        read_spef -corner $corner -path $tile $::env(FLAT_TILE_SPEF_$tag)
    }
    read_spef -corner $corner $::env(FLAT_TOP_SPEF_$tag)
}

# Every net that drives a load must carry parasitics. Only outputs that
# drive nothing, and tie cells, whose nets are constant, may be left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) partially unannotated} $line -> count]} {
        incr unannotated $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {[string first / $name] < 0} {
            set driver [get_ports $name]
            set cell ""
        } else {
            set driver [get_pins $name]
            set cell [get_property [get_cells -of_objects $driver] ref_name]
        }
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]]
        if {[llength $loads] > 1 && $cell ni $kit(tie_cells)} {
            incr unannotated
        }
    }
}
if {$unannotated > 0} {
    fault "$unannotated loaded nets have no parasitics or only part of them"
}

# The constraints count port budgets from the mean arrival after the tree.
set ::clock_tree_built 1
if {[catch {read_sdc [file join constraints fic_top $mode.sdc]} message]} {
    puts "FAIL the $mode constraints do not read: $message"
    exit 1
}
set_propagated_clock [all_clocks]

# Worst path of a query at one corner, as {slack startpoint endpoint}, or {}
proc worst {corner sense args} {
    set found {}
    foreach path [find_timing_paths -path_delay $sense -scenes $corner {*}$args] {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}

set results [open $out_dir/$mode.results w]
proc record {text} {
    global results
    puts $text
    puts $results $text
}
record "run $run, mode $mode"

# all paths, and register to register
# Port budgets count from the mean arrival over all registers of their clock,
# tiles included here, so port paths are shown but judged at each level alone.
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach corner $corners {
    foreach sense {max min} {
        lassign [worst $corner $sense] all_slack
        lassign [worst $corner $sense -from $launch -to $capture] slack from to
        set check [dict get {max setup min hold} $sense]
        record [format "%s %s %s: all paths %.1f ps, register to register %.1f ps (%s to %s)" \
            $mode $corner $check $all_slack $slack $from $to]
        if {$slack < 0} {
            fault [format "%s %s %s slack %.1f ps from %s to %s" $mode $corner $check $slack $from $to]
        }
        report_checks -path_delay $sense -scenes $corner -group_path_count 3 \
            -format full_clock_expanded -digits 1 > $out_dir/$mode.$corner.$check.rpt
    }
}

# links between tiles
# A hop leaves a tile through a track pin and ends at a register of the next
# tile: across a channel from the E and W sides, across the spine from the S
# side between tile c and tile c+4, or back into the same tile at the edge.
proc track_outputs {tile sides} {
    set patterns {}
    foreach side $sides {
        lappend patterns $tile/${side}_word_out* $tile/${side}_nib_out* $tile/${side}_ctl_out*
    }
    return [get_pins $patterns]
}

set links {}
foreach tile $tiles {
    set others [lsearch -all -inline -not -exact $tiles $tile]
    lappend links channel [track_outputs $tile {e w}] [get_cells [lmap other $others {string cat $other /*}]]
    lappend links loopback [track_outputs $tile {n e s w}] [get_cells $tile/*]
}
foreach column {0 1 2 3} {
    set north u_tile_$column
    set south u_tile_[expr {$column + 4}]
    lappend links spine [track_outputs $north {s}] [get_cells $south/*]
    lappend links spine [track_outputs $south {s}] [get_cells $north/*]
}

foreach corner $corners {
    foreach sense {max min} {
        set check [dict get {max setup min hold} $sense]
        foreach group {channel spine loopback} {
            set found {}
            foreach {name through to} $links {
                if {$name ne $group} {
                    continue
                }
                set path [worst $corner $sense -through $through -to $to]
                if {$path ne "" && ($found eq "" || [lindex $path 0] < [lindex $found 0])} {
                    set found [concat $path [list $through]]
                }
            }
            if {$found eq ""} {
                fault "no $group path found at $corner"
                continue
            }
            lassign $found slack from to through
            record [format "%s %s %s, %s links: %.1f ps from %s to %s" $mode $corner $check $group $slack $from $to]
            report_checks -path_delay $sense -scenes $corner -through $through -to [get_pins $to] \
                -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $out_dir/$mode.$corner.$check.$group.rpt
        }
    }
}

# tile clock pins
# The entry of each tile's clock is the load of its fab_clk pin inside the
# tile. We take the midpoint of early and late arrival, as the budgets do.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\(fab_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

set entries {}
foreach tile $tiles {
    set loads [get_pins -quiet -of_objects [get_nets $tile/fab_clk]]
    set loads [lsearch -all -inline -glob [lmap pin $loads {get_full_name $pin}] $tile/*]
    if {[llength $loads] != 1} {
        fault "the fab_clk pin of $tile has [llength $loads] loads inside the tile, not one"
        continue
    }
    dict set entries $tile [lindex $loads 0]
}
set fabric_registers [lmap pin [all_registers -clock fab_clk -clock_pins] {get_full_name $pin}]
set top_registers [lsearch -all -inline -not -glob $fabric_registers u_tile_*]
set tile_registers [lsearch -all -inline -glob $fabric_registers u_tile_0/*]

if {$mode eq "func" && [dict size $entries] == [llength $tiles]} {
    foreach corner $corners {
        set arrivals {}
        foreach tile $tiles {
            set arrival [clock_arrival [dict get $entries $tile] $corner]
            if {$arrival eq ""} {
                fault "no fab_clk arrival at the clock pin of $tile at $corner"
                continue
            }
            lappend arrivals $tile $arrival
        }
        if {[llength $arrivals] != 2 * [llength $tiles]} {
            continue
        }
        set times [dict values $arrivals]
        set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        record [format "%s %s tile clock pins: %s, skew %.1f ps" $mode $corner \
            [join [lmap {tile time} $arrivals {format "%s %.1f" [string range $tile 2 end] $time}] ", "] $skew]
        if {$skew > $skew_limit} {
            fault [format "skew between tile clock pins %.1f ps at %s, over %.0f ps" $skew $corner $skew_limit]
        }

        # insertion delay: the tile's own tree, measured in u_tile_0
        set entry [clock_arrival [dict get $entries u_tile_0] $corner]
        set inside [expr {[mean_arrival $tile_registers $corner] - $entry}]
        set top_mean [mean_arrival $top_registers $corner]
        set tile_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $inside}]
        record [format "%s %s fab_clk insertion: top registers %.1f ps, tile tree %.1f ps, tile registers %.1f ps, offset %+.1f ps" \
            $mode $corner $top_mean $inside $tile_mean [expr {$tile_mean - $top_mean}]]
    }
}
close $results

if {[llength $faults] > 0} {
    puts "flat timing $mode: [llength $faults] faults"
    exit 1
}
puts "flat timing $mode passed"
