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
# Every other pin stands where the placement file puts it, so that a new
# netlist cannot move the abstract's pins, and with them the top's stream
# pins. The file's clock pin rows are left to the rule above. The pins stay
# PLACED, as the pin placer left them, so the layout does not change.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
set edge_ports(south) [port_names $::env(SOUTH_PINS)]
set edge_ports(north) [port_names $::env(NORTH_PINS)]
set edge_y(south) 0
set edge_y(north) $die_height

set file [open $::env(PIN_PLACEMENT)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  lassign $line edge port layer x
  if {$port in {clk_core clk_strm}} { continue }
  if {![info exists edge_ports($edge)] || $port ni $edge_ports($edge)} {
    error "$::env(PIN_PLACEMENT): $port is not a port of the $edge edge"
  }
  place_pin -pin_name $port -layer $layer -location [list $x $edge_y($edge)] \
    -force_to_die_boundary -placed_status
  set placed($port) 1
}
close $file

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk_core clk_strm}} { continue }
  if {![info exists placed($name)]} {
    error "port $name is missing from $::env(PIN_PLACEMENT)"
  }
}

report_design_area
save_stage 1_floorplan
