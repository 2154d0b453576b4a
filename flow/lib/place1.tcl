# First global placement, which gives the scan stitch its locations
source [file join [file dirname [info script]] session.tcl]
load_stage 2_floorplan ss

global_placement -density $place_density

save_stage 3_1_place1
