# Top pins from the order file: wide ports on the south edge, control on the north
source [file join [file dirname [info script]] platform.tcl]
load_stage 2_macro_place

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set tech [[ord::get_db] getTech]

# Order file: edge, group and port, west to east
set order {}
set file [open $pin_order]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  lassign $line edge group port
  if {[$block findBTerm $port] eq "NULL"} {
    error "$pin_order names $port, which the netlist does not have"
  }
  dict lappend order "$edge $group" $port
  set listed($port) 1
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![info exists listed([$bterm getName])]} {
    error "port [$bterm getName] is missing from $pin_order"
  }
}

# Edge slots
# Each layer offers every second track, so neighbouring pins on one layer
# keep a free track between them. Slots of both layers are merged by position
# and spread evenly over the group's stretch of edge.
proc edge_slots {from to} {
  set slots {}
  foreach layer $::pin_layers {
    set routing [$::tech findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $routing]
    set pitch [expr {2 * [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]}]
    set offset [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    set x [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]
    while {$x <= $to} {
      lappend slots [list $x $layer]
      set x [expr {$x + $pitch}]
    }
  }
  lsort -real -index 0 $slots
}

proc place_group {ports from to y} {
  set slots [edge_slots $from $to]
  set count [llength $ports]
  if {[llength $slots] < $count} {
    error [format "%d pins do not fit between %.3f and %.3f um" $count $from $to]
  }
  set step [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0}]
  set start [expr {$count > 1 ? 0 : [llength $slots] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {$start + int(round($index * $step))}]] x layer
    place_pin -pin_name [lindex $ports $index] -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# Partitions by stream
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell && [regexp {u_port(\d+)} [$inst getName] -> stream]} {
    set partitions($stream) $inst
  }
}

# Stream ports
# Each stream's pins lie under the stretch of its partition's south edge
# that holds the partition's own AXI pins, so the wires run straight up.
for {set stream 0} {$stream < 8} {incr stream} {
  set from $die_width
  set to 0
  foreach iterm [$partitions($stream) getITerms] {
    if {![regexp {^(strm_|clk_strm)} [[$iterm getMTerm] getName]]} { continue }
    set box [$iterm getBBox]
    set from [expr {min($from, [ord::dbu_to_microns [$box xMin]])}]
    set to [expr {max($to, [ord::dbu_to_microns [$box xMax]])}]
  }
  place_group [dict get $order "south strm$stream"] $from $to 0
}

# CHI port, under the CHI column
set from [ord::dbu_to_microns [[$partitions(3) getBBox] xMax]]
set to [ord::dbu_to_microns [[$partitions(4) getBBox] xMin]]
place_group [dict get $order "south chi"] [expr {$from + 0.5}] [expr {$to - 0.5}] 0

# Scan ports and stream resets, above their partitions
for {set stream 0} {$stream < 8} {incr stream} {
  set ports [dict get $order "north strm$stream"]
  set box [$partitions($stream) getBBox]
  set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set half [expr {[llength $ports] * $north_pin_step / 2}]
  place_group $ports [expr {$middle - $half}] [expr {$middle + $half}] $die_height
}

# North edge, centred on clk_core
set centre [expr {$die_width / 2}]
set west [dict get $order "north west"]
set east [dict get $order "north east"]
place_group [dict get $order "north centre"] [expr {$centre - 0.2}] [expr {$centre + 0.2}] $die_height
place_group $west [expr {$centre - [llength $west] * $north_pin_step}] [expr {$centre - $north_pin_step}] $die_height
place_group $east [expr {$centre + $north_pin_step}] [expr {$centre + [llength $east] * $north_pin_step}] $die_height

if {![all_pins_placed]} {
  error "some ports have no pin"
}
save_stage 3_pin_place
