# fic_tile with the fabric off: the boundary is the functional one, since clamps and clock gates are in the top
source [file join [file dirname [info script]] func.sdc]
