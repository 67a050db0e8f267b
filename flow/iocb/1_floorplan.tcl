# Top floorplan: die and core from the partition's size and the top's content
source [file join [file dirname [info script]] platform.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_cell.lef
read_lef $partition_lef
read_verilog $netlist
link_design $design
read_sdc $sdc
set_wire_values

# Sizes of the macros and the placement grid
set db [ord::get_db]
set partition [$db findMaster $partition_cell]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set sram [$db findMaster $sram_cell]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} { break }
}
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set row_height [ord::dbu_to_microns [$row_site getHeight]]

# CHI column
# Its pins alternate between M5 and M7 on every second track of each layer
# (0.096 and 0.128 um), which is about 18 pins per um of edge.
set pins_per_um [expr {1.0 / 0.096 + 1.0 / 0.128}]
set chi_pins [llength [get_ports chi_*]]
set chi_column [expr {max($chi_column_least, ceil($chi_pins / $pins_per_um) + 1.0)}]
set chi_column [expr {ceil($chi_column / $site_width) * $site_width}]

# Core: one row of eight partitions with the CHI column in the middle,
# the port strip below and the SRAM band above
set core_width [expr {8 * $partition_width + 6 * $plain_channel + $chi_column + 2 * $row_end}]
set core_height [expr {$south_strip + $partition_height + $partition_to_sram + $sram_height + $above_sram}]
set sites [expr {int(ceil($core_width / $site_width - 1e-6))}]
set rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: die %.3f x %.3f um (%.2f:1), CHI column %.3f um for %d pins" \
  $die_width $die_height [expr {$die_width / $die_height}] $chi_column $chi_pins]

save_stage 1_floorplan
