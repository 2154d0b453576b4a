# Checks on the placed level: constraints, supplies and macros
source [file join [file dirname [info script]] session.tcl]
load_stage 3_3_place ss
estimate_parasitics -placement
set block [ord::get_db_block]
set faults {}

# every endpoint timed
set file $flow(reports)/ci_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $file
set channel [open $file]
set text [read $channel]
close $channel
foreach line [split $text \n] {
    if {[regexp {^Warning: There (is|are) (\d+)} $line -> verb count]} {
        lappend faults "constraints: [string range $line 9 end]"
    }
}

# every supply pin on its net, and every grid joined
set open_supplies 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    lappend faults "supplies: $open_supplies supply pins are not connected"
}
foreach net [list $supply_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supplies: $net grid is not connected: $message"
    }
}

# macros placed inside the core and apart
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macros: [$macro getName] is unplaced or outside the core"
    }
    foreach other $macros {
        if {$other ne $macro && [$box overlaps [$other getBBox]]} {
            lappend faults "macros: [$macro getName] overlaps [$other getName]"
        }
    }
}

puts "macros [llength $macros], open supply pins $open_supplies"
puts "setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
if {[llength $faults] > 0} {
    error "ci checks failed:\n[join $faults \n]"
}
puts "ci checks passed"
