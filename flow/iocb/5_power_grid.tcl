# Power grid: M1-M7 as the kit's block grid, M8 and M9 for the SoC's bumps
source [file join [file dirname [info script]] platform.tcl]
load_stage 4_tapcell

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM band, from the placed SRAMs
set sram_boxes {}
set band_bottom $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} { continue }
  set box [$inst getBBox]
  lappend sram_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  set band_bottom [expr {min($band_bottom, [ord::dbu_to_microns [$box yMin]])}]
}

# Core grid
# M8 and M9 carry power only. The bumps sit on the M9 straps, which are
# the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap offset} [list M5 $m5_strap 0.3 M6 $m6_strap 0.5 M7 $m7_strap 1.0 M9 $m9_strap 2.0] {
  lassign $strap width spacing pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M8 over the partition row, and at half the pitch over the SRAM band
lassign $m8_strap width spacing pitch
set count [expr {int(($band_bottom - $core_bottom - $width) / $pitch)}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch \
  -offset 1.0 -number_of_straps $count
lassign $m8_sram_strap width spacing pitch
set offset [expr {$band_bottom - $core_bottom + 1.0}]
set count [expr {int(($core_top - $band_bottom - 2 * $width - $spacing) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch \
  -offset $offset -number_of_straps $count

# M9 between the regular straps, over each SRAM
lassign $m9_strap width spacing pitch
set half [expr {$pitch / 2}]
foreach box $sram_boxes {
  lassign $box from to
  set first [expr {2.0 + $half + ceil(($from - $core_left - 2.0 - $half) / $pitch) * $pitch}]
  set count [expr {int(($to - $core_left - $first - 2 * $width - $spacing) / $pitch) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch \
      -offset $first -number_of_straps $count
  }
}

# Vias
# pdngen's default V6 and V7 arrays stand closer than the cut spacing, and
# its V8 arrays break the kit's wire checks, so those connections are given
# a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M5 supply pins join the M6 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_cell
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: M5 straps across their M4 rails
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_cell -halo {1.0 1.0 1.0 1.0}
lassign $m5_strap width spacing pitch
add_pdn_stripe -grid srams -layer M5 -width $width -spacing $spacing -pitch [expr {$pitch / 2}] -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_power_grid
