# Broken copy of a routed level's spares: group 5 taken out, group 2 without its xor2, and one
# nand2 input of group 7 left open. Spares are dont_touch, so each is freed before the change.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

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
