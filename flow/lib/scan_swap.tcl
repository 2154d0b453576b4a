# Scan flop swap: every flop becomes its scan twin, with SE on scan_en
set block [ord::get_db_block]
set db    [ord::get_db]
lassign $kit(scan_twin) pattern replacement

set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub $pattern [$master getName] $replacement twin]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match $kit(clock_gates) [$master getName]]} {
            lappend plain "[$inst getName] ([$master getName])"
        }
        continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
        error "no scan twin $twin for [$inst getName]"
    }

    # The odb swap needs equal pins, so the flop is made again under its own
    # name with the old connections.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm $kit(scan_enable)] connect $scan_enable_net
    incr swapped
}

if {[llength $plain] > 0} {
    error "sequential cells without a scan twin: [lrange $plain 0 9]"
}
global_connect
puts "scan swap: $swapped flops"
