# Checks on the placed level: constraints, supplies and macros
source [file join [file dirname [info script]] session.tcl]
load_stage 3_3_place ss
estimate_parasitics -placement
set block [ord::get_db_block]
set faults {}

# every endpoint timed
# Spare flops have their clock tied low, so their pins are listed as
# unclocked. They are counted apart, and each warning stands for the pins
# that remain. A warning whose list cannot be read in full stands as it is.
set file $flow(reports)/ci_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $file
set channel [open $file]
set text [read $channel]
close $channel
set warnings {}
foreach line [split $text \n] {
    if {[regexp {^Warning: There (is|are) (\d+)} $line -> verb count]} {
        lappend warnings [list [string trimright [string range $line 9 end] .] $count {}]
    } elseif {[llength $warnings] > 0 && [regexp {^\s+(\S+)} $line -> pin]} {
        lset warnings end 2 [linsert [lindex $warnings end 2] end $pin]
    }
}
set spare_pins 0
foreach warning $warnings {
    lassign $warning message count pins
    set spares [llength [lsearch -all -regexp $pins {^spare_[^/]*/}]]
    if {$spares == 0 || [llength $pins] != $count} {
        lappend faults "constraints: $message."
    } elseif {$count > $spares} {
        lappend faults "constraints: $message, [expr {$count - $spares}] of them not on spare cells."
    }
    incr spare_pins $spares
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

puts "macros [llength $macros], open supply pins $open_supplies, spare cell pins counted apart $spare_pins"
puts "setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
if {[llength $faults] > 0} {
    error "ci checks failed:\n[join $faults \n]"
}
puts "ci checks passed"
