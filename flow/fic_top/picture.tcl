# Layout picture of the top's final DEF, for the documents
source [file join [file dirname [info script]] .. lib kit.tcl]
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) [list $::env(PICTURE_TILE_LEF)]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fill is left out. A session without the GUI takes one display option a call.
file delete $::env(PICTURE_FILE)
save_image -width $::env(PICTURE_WIDTH) -display_option [list "Instances/Physical/Fill cell" false] \
    $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
    error "no picture was written to $::env(PICTURE_FILE)"
}
