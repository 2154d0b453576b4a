# Layout picture of a level's final DEF, for the documents
source [file join [file dirname [info script]] kit.tcl]
# cells and hard blocks
set lefs $kit(cell_lefs)
if {[info exists ::env(PICTURE_BLOCK_LEFS)]} {
    lappend lefs {*}$::env(PICTURE_BLOCK_LEFS)
}
read_lef $kit(tech_lef)
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The picture leaves the fill cells out. A session without the GUI takes one
# display option a call.
file delete $::env(PICTURE_FILE)
save_image -width $::env(PICTURE_WIDTH) -display_option [list "Instances/Physical/Fill cell" false] \
    $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
    error "no picture was written to $::env(PICTURE_FILE)"
}
