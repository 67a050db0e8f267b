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

# Balance on the routes
# The tree stage balanced the regions on estimated clock wires. On the
# global routes the trunk and the gated regions' upper levels run longer
# than estimated (a scheduler net of 140 um took 422 um of route), while the
# ungated tree, short and under its tap, hardly moves. In the 1.3 working
# build the partitions' leaves went from 334 to 372 ps at SS, but the
# ungated tree only from 322 to 331 ps, and the repair put 4,826 hold
# buffers on paths out of it. So the ungated tree and the scheduler wait
# again where they waited at the tree stage, when they come early against
# the partitions' leaves. The read data registers stay tied to their SRAMs,
# whose read data they take.
estimate_parasitics -global_routing
global_route -start_incremental
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match clock_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
proc balance_on_routes {region pins target insertion} {
  set before [mean_arrival $pins]
  set count 0
  while {$target - [mean_arrival $pins] >= 0.75 * $::delay_step} {
    insert_buffer -buffer_cell $::delay_buffer {*}$insertion \
      -buffer_name clock_delay_${region}_route_buffer -net_name clock_delay_${region}_route
    estimate_parasitics -global_routing
    incr count
  }
  puts [format "clock balance on the routes: %s, %d delay buffers, mean %.1f to %.1f ps for %.1f ps" \
    $region $count $before [mean_arrival $pins] $target]
}

# Top regions
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell} {
    lappend ports [$inst findITerm clk_core]
  }
}
set target [expr {[mean_arrival $ports] + $partition_clock_latency}]

set regions [dict create top [list [$block findNet clock_tap_top] {-net clock_tap_top}]]
set sched_net [[[$block findInst $scheduler_gate] findITerm GCLK] getNet]
set tree_roots {}
foreach iterm [$sched_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots [sta::db_to_sta_pin $iterm]
  }
}
dict set regions sched [list $sched_net [list -load_pins $tree_roots]]

dict for {region entry} $regions {
  lassign $entry net insertion
  balance_on_routes $region [registers_below $net] $target $insertion
}
detailed_placement
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match clock_delay_*_route_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

# Repair on the routes
# No repair_design here: on the routes it took some 9,000 band nets for too
# long and put 45,000 buffers on them.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Spare cells that moved out of reach
source $repo/flow/spares.tcl
source $repo/flow/spares_add.tcl
add_spares $build/reports/spares.txt $spare_cells $spare_flop $spare_tie $spare_radius \
  $reports/spares_final.txt

detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

report_stage 10_global_route
save_stage 10_global_route
