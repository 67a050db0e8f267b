# Floorplan: outline, rows, tracks, edge keep-outs and pins

source flow/load.tcl
read_lefs
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set_design_context $::env(SDC_FUNC)

# Outline
set margin $::env(CORE_MARGIN)
set die_width [expr {$::env(CORE_WIDTH) + 2 * $margin}]
set die_height [expr {$::env(CORE_HEIGHT) + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin \
    [expr {$margin + $::env(CORE_WIDTH)}] [expr {$margin + $::env(CORE_HEIGHT)}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# Edge keep-outs
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round($::env(EDGE_KEEPOUT_DEPTH) * $micron)}]
foreach {bottom top} [list \
    [$core yMin] [expr {[$core yMin] + $depth}] \
    [expr {[$core yMax] - $depth}] [$core yMax]] {
  set keepout [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top]
  $keepout setMaxDensity $::env(EDGE_KEEPOUT_DENSITY)
}

# Clock pins
# clk_core enters at the east end of the north edge, beside the regional gate.
# At the top the odd partitions are mirrored, so both pins of a pair face the
# pair's shared channel, where the trunk's pair buffer stands. clk_strm
# enters at the middle of the south edge with its stream.
set middle [expr {$die_width / 2}]
place_pin -pin_name clk_core -layer $::env(PIN_LAYER) \
  -location [list [expr {$die_width - $::env(CLOCK_PIN_INSET)}] $die_height] \
  -force_to_die_boundary
place_pin -pin_name clk_strm -layer $::env(PIN_LAYER) \
  -location [list $middle 0] -force_to_die_boundary

# Signal pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    if {$name ni {clk_core clk_strm}} {
      lappend names $name
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names $::env(SOUTH_PINS)] -region bottom:*
set_io_pin_constraint -pin_names [port_names $::env(NORTH_PINS)] -region top:*
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) \
  -corner_avoidance $::env(PIN_CORNER_AVOIDANCE)

report_design_area
save_stage 1_floorplan
