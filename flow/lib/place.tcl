# Timing-driven placement with the stitched chains, repair and legalization
source [file join [file dirname [info script]] session.tcl]
source $flow(lib)/report.tcl
source $flow(lib)/spares.tcl
load_stage 3_2_stitch ss

global_placement -timing_driven -skip_initial_place -density $place_density

# spare groups, legalized with the rest
insert_spares $spare_places

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_3_place
save_stage 3_3_place
