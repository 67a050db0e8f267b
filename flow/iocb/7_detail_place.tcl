# Electrical repair and detailed placement
source [file join [file dirname [info script]] platform.tcl]
load_stage 6_global_place

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

save_stage 7_detail_place
