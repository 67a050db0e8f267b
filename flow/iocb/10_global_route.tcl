# Routing blockages over the partitions, global route and repair on its wires
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] platform.tcl]
load_stage 9_clock_tree
set reports $build/reports
file mkdir $reports

# Partitions
# A partition routes on M1 to M5 inside itself, so the top passes over it on
# M6 and M7 only.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  set box [$inst getBBox]
  foreach layer $partition_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $reports/congestion_route.rpt -verbose -allow_congestion

# Repair on the routes
# No repair_design here: on the routes it took some 9,000 band nets for too
# long and put 45,000 buffers on them.
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

report_stage 10_global_route
save_stage 10_global_route
