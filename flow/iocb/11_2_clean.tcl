# Routing markers left by the routed ECO
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] platform.tcl]
load_stage 11_1_eco
set reports $build/reports
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# Nets named by the markers of a check report
proc marked_nets {report} {
  set names [dict create]
  set file [open $report r]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    }
  }
  close $file
  return [dict keys $names]
}

# The ECO's routing calls reroute only the nets of the cells that they
# changed, and around the SRAMs' pin edges their last markers stayed put
# from call to call, between wires that none of them was free to move. Each
# round here takes the wires off every net that a marker names and routes
# them again with all their neighbours in place.
set clean_rounds 3
for {set round 1} {$round <= $clean_rounds} {incr round} {
  drt::check_drc -output_file $reports/clean_$round.rpt
  set names [marked_nets $reports/clean_$round.rpt]
  puts "clean round $round: [llength $names] nets named by markers"
  if {[llength $names] == 0} break

  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/clean_drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit
}

check_wiring
drt::check_drc -output_file $reports/clean_check_drc.rpt
save_stage 11_2_clean

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 11_2_clean
