# Broken copy of a routed level's spares: group 5 taken out, group 2 without its xor2, and one
# nand2 input of group 7 left open. Spares are dont_touch, so each is freed before the change.
# With SPARE_USED_DB set, the copy is instead one whose group 3 a small change has used, and
# change records for it are written beside it.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one line of a change record for a spare and the instance it is now
proc record_line {spare state name} {
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    return [format "spare %s %s as %s %s at %.3f %.3f" $spare $state $name [[$inst getMaster] getName] \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

if {[info exists ::env(SPARE_USED_DB)]} {
    # flag register of group 3: the flop drives an inverter, whose output goes to a nand2 input
    foreach name {spare_g03_dff spare_g03_inv_0 spare_g03_nand2_0} {
        [$block findInst $name] setDoNotTouch 0
    }
    foreach side {hi lo} {
        [$block findNet spare_g03_$side] setDoNotTouch 0
    }
    set flag_n [odb::dbNet_create $block eco_flag_n]
    set flag [odb::dbNet_create $block eco_flag]
    [[$block findInst spare_g03_dff] findITerm QN] connect $flag_n
    [[$block findInst spare_g03_inv_0] findITerm A] disconnect
    [[$block findInst spare_g03_inv_0] findITerm A] connect $flag_n
    [[$block findInst spare_g03_inv_0] findITerm Y] connect $flag
    [[$block findInst spare_g03_nand2_0] findITerm A] disconnect
    [[$block findInst spare_g03_nand2_0] findITerm A] connect $flag
    [$block findInst spare_g03_dff] rename eco_flag_reg
    write_db $::env(SPARE_USED_DB)

    # The good record lists all three, the partial one leaves out the nand2, and the stray one
    # adds a renamed flop that the database does not hold.
    set header [list "ECO metal-only change of [$block getName] on $::env(SPARE_DB)" \
        "rtl: flag register in spare group g03"]
    set lines [list [record_line spare_g03_dff used eco_flag_reg] [record_line spare_g03_inv_0 used spare_g03_inv_0]]
    set nand [record_line spare_g03_nand2_0 rewired spare_g03_nand2_0]
    set stray "spare spare_g04_dff used as eco_other_reg SDFHx1_ASAP7_75t_L at 9.000 28.890"
    set folder [file dirname $::env(SPARE_USED_DB)]
    foreach {file used body} [list change.rpt 2 [list {*}$lines $nand] partial.rpt 2 $lines \
            stray.rpt 3 [list {*}$lines $nand $stray]] {
        set out [open $folder/$file w]
        puts $out [join [list {*}$header [format "%-22s %d" spares_used $used] {*}$body] \n]
        close $out
    }
} else {
    foreach side {hi lo} {
        [$block findNet spare_g05_$side] setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        if {[string match spare_g05_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    foreach side {hi lo} {
        odb::dbNet_destroy [$block findNet spare_g05_$side]
    }

    set xor [$block findInst spare_g02_xor2]
    foreach side {hi lo} {
        [$block findNet spare_g02_$side] setDoNotTouch 0
    }
    $xor setDoNotTouch 0
    odb::dbInst_destroy $xor
    foreach side {hi lo} {
        [$block findNet spare_g02_$side] setDoNotTouch 1
    }

    set nand [$block findInst spare_g07_nand2_1]
    set net [$block findNet spare_g07_hi]
    $nand setDoNotTouch 0
    $net setDoNotTouch 0
    [$nand findITerm B] disconnect
    $net setDoNotTouch 1
    $nand setDoNotTouch 1

    write_db $::env(SPARE_BAD_DB)
}
