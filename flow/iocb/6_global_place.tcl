# Global placement of the top logic around the fixed partitions and SRAMs
source [file join [file dirname [info script]] platform.tcl]
load_stage 5_power_grid

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Port buffers, placed in the south strip with the rest
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -routability_driven -density $place_density

save_stage 6_global_place
