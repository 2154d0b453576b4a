# Estimated parasitics of one level's placed database, for flat timing before
# the routed SPEF exists. ASAP7 has one set of wire values, so one file serves
# both corners.
source [file join [file dirname [info script]] .. flow lib kit.tcl]

foreach lib [kit_liberty ss] {
    read_liberty $lib
}
if {[info exists ::env(ESTIMATE_MACRO_LIB)] && $::env(ESTIMATE_MACRO_LIB) ne ""} {
    read_liberty $::env(ESTIMATE_MACRO_LIB)
}
read_db $::env(ESTIMATE_DB)
source $kit(rc_file)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
