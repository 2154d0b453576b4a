# Net names of the top's change file on one routed base
# The change file names a net by a pin of the base (INST/PIN, the net on that pin
# before the change) or by leaf:CLOCK (the leaf net of that clock whose driver is
# nearest the pin being connected). This writes the same file with net names, as
# the metal-only stage reads it, and a table of what each reference became.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source $::env(ECO_SOURCE)
set target $::env(ECO_RESOLVED)

proc pin_net {number ref} {
    set cut [string last / $ref]
    set inst [[ord::get_db_block] findInst [string range $ref 0 [expr {$cut - 1}]]]
    if {$cut < 1 || $inst eq "NULL"} {
        error "line $number: no instance for '$ref' in the base"
    }
    set iterm [$inst findITerm [string range $ref [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "line $number: '$ref' is no pin on a net in the base"
    }
    return [[$iterm getNet] getName]
}

# Only the tree's ungated leaves carry the clock's name. A leaf that drives a clock gate arrives
# early, by the gated branch below it, so only leaves whose every load is a flop's clock pin count.
proc nearest_leaf {number clock ref} {
    set block [ord::get_db_block]
    set cut [string last / $ref]
    set inst [$block findInst [string range $ref 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "line $number: no instance for '$ref' in the base"
    }
    lassign [$inst getLocation] x y
    set best {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_${clock}_* [$net getName]]} {
            continue
        }
        set driver {}
        set flops 0
        set others 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr flops
            } else {
                incr others
            }
        }
        if {$driver eq {} || $flops == 0 || $others > 0} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [$net getName] [$driver getName]]
        }
    }
    if {$best eq {}} {
        error "line $number: no leaf net of clock $clock in the base"
    }
    return $best
}

set in [open $source]
set lines [split [read $in] \n]
close $in
set resolved {}
set table {}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^(\s*connect\s+)(\S+)(\s+)(\S+)(.*)$} $line -> head ref gap name tail]} {
        if {[regexp {^leaf:(\S+)$} $name -> clock]} {
            lassign [nearest_leaf $number $clock $ref] distance net driver
            lappend table [format "%s %s %s driven by %s at %.1f um" $ref $name $net $driver [expr {double($distance) / $dbu}]]
            set line "$head$ref$gap$net$tail"
        } elseif {[string first / $name] > 0 && [$block findNet $name] eq "NULL"} {
            set net [pin_net $number $name]
            lappend table "$ref $name $net"
            set line "$head$ref$gap$net$tail"
        }
    }
    lappend resolved $line
}

file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out [join $resolved \n]
close $out
set out [open $target.nets w]
puts $out [join $table \n]
close $out
puts [join $table \n]
