# Regional gate and global placement

source flow/load.tcl
load_stage 4_scan_swap

set block [ord::get_db_block]

# Put an instance in the row next to the north edge of the core, on the
# first free sites at or right of x, and fix it there.
proc fix_in_top_row {inst x} {
  set block [ord::get_db_block]
  set row [lindex [lsort -integer -decreasing -index 0 \
    [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]] 0 1]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other isPlaced] && [[$other getBBox] yMin] == $row_y} {
      lappend taken [list [[$other getBBox] xMin] [[$other getBBox] xMax]]
    }
  }
  set left [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  while {1} {
    set clear 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set left [expr {$row_x + (([lindex $span 1] - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set clear 0
      }
    }
    if {$clear} break
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  return [expr {$left + $width}]
}

# Regional gate
# The clock gate and its enable register, with the inverter between them,
# sit in the top row and end under the clk_core pin, so the trunk reaches the
# gate in a short wire and the enable comes straight from its register.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set clock_pin [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set inst [$block findInst [get_full_name $gate]]
  if {[[$inst findITerm CLK] getNet] ne [[$block findBTerm clk_core] getNet]} continue
  set chain [list $inst]
  set input [$inst findITerm ENA]
  while {[set inst [driver_of [$input getNet]]] ne ""} {
    set chain [linsert $chain 0 $inst]
    if {[$inst findITerm CLK] ne "NULL"} break
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
  }
  set width 0
  foreach inst $chain {
    incr width [[$inst getMaster] getWidth]
  }
  set next_x [expr {$pin_x + [[[lindex $chain end] getMaster] getWidth] / 2 - $width}]
  foreach inst $chain {
    set next_x [fix_in_top_row $inst $next_x]
  }
}

# Port buffers
# They go in ahead of global placement, so that it spreads them with the
# flops that face the ports inside the edge keep-outs. Put in after it, the
# north edge's 439 buffers took the band from 44% to 62% of its area. The
# scan and test ports are buffered once the chains are stitched, and the
# nets from the ports to their buffers stay as they are from here on.
set test_nets [lmap port [get_ports {scan_* test_mode}] { get_nets -of_objects $port }]
set_dont_touch $test_nets
buffer_ports -buffer_cell $::env(PORT_BUFFER)
unset_dont_touch $test_nets
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && ![regexp {^(clk_|scan_|test_mode)} [$bterm getName]]} {
    $net setDoNotTouch 1
  }
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# The edge keep-outs steer global placement only. The legalizer would take
# the taps inside them for faults, so they go before it runs.
foreach keepout [$block getBlockages] {
  odb::dbBlockage_destroy $keepout
}

# Spare cells
source flow/spares.tcl
place_spares $::env(SPARE_REGIONS) $::env(SPARE_CELLS) $::env(SPARE_FLOP) $::env(SPARE_TIE) \
  $::env(SPARE_RADIUS) $::env(RESULTS_DIR)/reports/spares.txt

save_stage 5_global_place
