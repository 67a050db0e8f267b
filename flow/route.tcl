# Global and detailed routing, antennas and routed timing

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
load_stage 8_cts
set reports $::env(RESULTS_DIR)/reports

# Global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Spare cells that moved out of reach
source flow/spares.tcl
source flow/spares_add.tcl
add_spares $reports/spares.txt $::env(SPARE_CELLS) $::env(SPARE_FLOP) $::env(SPARE_TIE) \
  $::env(SPARE_RADIUS) $reports/spares_final.txt

detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
report_stage 9_global_route
save_stage 9_global_route

# Detailed route
# Signals stay on M2 to M5 and the supply straps on M5, so the top has M6 and
# M7 to itself over the partition.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64

# Antennas
# The kit's LEF states no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/route_drc.rpt
}

# Routed timing
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  repair_routed_timing -hold_margin $::env(HOLD_MARGIN) \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}

check_wiring
drt::check_drc -output_file $reports/route_check_drc.rpt
report_stage 10_route
save_stage 10_route
