# Hand-off netlists of a level from its final database, without and with supply pins
source [file join [file dirname [info script]] .. flow lib session.tcl]
read_db $flow(results)/final.odb

# Our final netlists leave out the tile's fill cells and keep every cell of
# the top, and the hand-off netlists follow them.
set removed {}
if {$::env(HANDOFF_FILL) eq "removed"} {
    set removed $fill_cells
}

# cell count for the manifest
set kept 0
set taps 0
set fill 0
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $removed} {
        incr dropped
        continue
    }
    incr kept
    if {[string match TAPCELL* $master]} {
        incr taps
    } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
        incr fill
    }
}

set options {}
if {[llength $removed] > 0} {
    set options [list -remove_cells $removed]
}
write_verilog {*}$options $::env(HANDOFF_NETLIST)
write_verilog {*}$options -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

set text [format "%s: %d cells each, among them %d tap cells" $::env(HANDOFF_NOTE_FILES) $kept $taps]
if {$fill > 0} {
    append text [format " and %d fill or decap cells" $fill]
}
if {$dropped > 0} {
    append text [format ", with %d fill cells left out" $dropped]
}
set note [open $::env(HANDOFF_NOTE) w]
puts $note "$text, as in $flow(results)/final.v"
close $note
