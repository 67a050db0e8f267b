# Detailed route, antennas and routed timing
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] platform.tcl]
load_stage 10_global_route
set reports $build/reports

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit

# Antennas
# The kit's LEF states no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt
}

# The database is written ahead of extraction, which drops the router's
# patches.
check_wiring
drt::check_drc -output_file $reports/route_check_drc.rpt
save_stage 11_route

# Routed timing
# No routed repair: on this layout its hold buffers took the wires off
# 14,800 nets and left 77,000 markers behind.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 11_route
