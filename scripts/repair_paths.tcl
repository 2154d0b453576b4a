# Paths of the top's timing repair buffers on a routed database, for the
# repair-class record. Writes one JSON report per buffer: the worst hold
# path through it at the fast corner, or the worst setup path at the slow one.
source [file join $::env(FLOW_LIB) session.tcl]
set corner $::env(REPAIR_CORNER)
set out $::env(REPAIR_OUT)
set ::clock_tree_built 1
load_stage $::env(REPAIR_STAGE) $corner
set_propagated_clock [all_clocks]
if {$::env(REPAIR_SPEF) ne ""} {
    read_spef $::env(REPAIR_SPEF)
} else {
    source $::env(FLOW_HOOKS)/route_settings.tcl
    estimate_parasitics -global_routing
}

# Repair buffers are the cells that the repair steps add, told apart by the
# source type that the database keeps for each instance
set block [ord::get_db_block]
set inventory [open $out/buffers_$corner.tsv w]
puts $inventory "name\tmaster\tfunction\tnet"
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [$master isEndCap]} {
        continue
    }
    set source [$inst getSourceType]
    if {$source ne "TIMING"} {
        continue
    }
    set cell [get_lib_cells [$master getName]]
    set function other
    if {[get_property $cell is_buffer]} {
        set function buffer
    } elseif {[get_property $cell is_inverter]} {
        set function inverter
    }
    set net_type SIGNAL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net_type [[$iterm getNet] getSigType]
        }
    }
    puts $inventory "[$inst getName]\t[$master getName]\t$function\t$net_type"
    lappend buffers $inst
}
close $inventory
puts "Repair cells: [llength $buffers]"

# hold paths at the fast corner, setup paths at the slow one
set delay [expr {$corner eq "ff" ? "min" : "max"}]
set file $out/paths_$corner.json
close [open $file w]
set missing 0
foreach inst $buffers {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    set pin [get_pins -quiet $output]
    if {$output eq "" || [llength $pin] == 0} {
        error "repair cell [$inst getName] has no output pin"
    }
    if {[llength [find_timing_paths -path_delay $delay -through $pin]] == 0} {
        incr missing
        continue
    }
    sta::redirect_string_begin
    report_checks -path_delay $delay -through $pin -format json
    set report [sta::redirect_string_end]
    set stream [open $file a]
    puts $stream "#buffer [$inst getName]"
    puts $stream $report
    close $stream
}
puts "Repair cells on no timed path: $missing"
