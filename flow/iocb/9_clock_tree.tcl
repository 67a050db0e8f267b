# Planned clk_core trunk, the region trees below it, pclk, and repair at both corners
set corners {slow fast}
source [file join [file dirname [info script]] platform.tcl]
load_stage 7_detail_place
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  ord::microns_to_dbu $value
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A clock buffer at a place in microns, driving a new net of the given name.
# The instance takes the name with _buffer, since netlist readers refuse a
# cell and a net of one name.
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${name}_buffer]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Macros and gates
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_cell && [regexp {u_port(\d+)} [$inst getName] -> stream]} {
    set partitions($stream) $inst
  } elseif {$master eq $sram_cell} {
    lappend srams $inst
  }
}
set gates [dict create store [$block findInst $line_store_gate] sched [$block findInst $scheduler_gate]]

# Registers of each region, kept for the balance below
# Everything on clk_core but the partitions and the gates is an ungated top
# load, and its registers make the region top.
set root_net [[$block findBTerm clk_core] getNet]
set leaves [dict create]
set top_loads {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  lappend top_loads $iterm
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    dict lappend leaves top $iterm
  }
}

# A region's registers include those behind its bank gates. A bank gate
# drives a small bank straight, and a larger one through a tree of its own.
set bank_nets {}
proc region_leaves {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set bank_net [[$inst findITerm GCLK] getNet]
      lappend ::bank_nets $bank_net
      lappend pins {*}[region_leaves $bank_net]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}
dict for {region gate} $gates {
  dict set leaves $region [region_leaves [[$gate findITerm GCLK] getNet]]
}
puts "clock tree: [llength $bank_nets] bank gates behind the regional gates"
dict for {region pins} $leaves {
  puts "clock tree: [llength $pins] registers in region $region"
}

# SRAM clocks
# They come off the line store net and get a branch of their own behind the
# gate, so that the tree builder does not balance them with the registers.
set sram_pins {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  $pin disconnect
  lappend sram_pins $pin
}

# Read data registers
# The registers beside each SRAM take its read data one cycle after the
# SRAM's clock. On the line store's tree their slice gates were leaves, and
# the slices' own trees put the registers some 130 ps after the tree's other
# leaves and up to 260 ps after their SRAM at SS, where the SRAM's typical
# view gives only 196 ps of clock-to-output, so about 2,000 of them needed
# hold buffers. The slice gates of each SRAM hang on that SRAM's own branch
# instead, behind one buffer for the row that the SRAM's line drives ahead
# of the SRAMs' own delay, and wait there for the other regions.
set slice_gates [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_line_store\.g_row\\?\[(\d+)\\?\]\.g_slice\\?\[\d+\\?\]\.u_gate\.u_icg$} [$inst getName] -> row]} {
    [$inst findITerm CLK] disconnect
    dict lappend slice_gates $row $inst
  }
}
set row_registers {}
set known_banks $bank_nets
foreach gate [concat {*}[dict values $slice_gates]] {
  lappend row_registers {*}[region_leaves [[$gate findITerm GCLK] getNet]]
}
set bank_nets $known_banks
dict set leaves store [lmap pin [dict get $leaves store] {
  expr {$pin in $row_registers ? [continue] : $pin}
}]
puts "clock tree: [llength $row_registers] read data registers on the SRAM branches"

# Trunk
# The clk_core pin drives three buffers right under it: one for each half of
# the partition row and one for the band centre taps. A half's buffer drives
# a line down to the strip between the partitions and the SRAMs and along it
# to the inner pair's channel, where a repeater drives it on to the middle of
# the half. There a fork buffer drives one net back to the inner pair's pins
# and on to the outer pair's, so every partition pin has the same path from
# the root. With the half buffers in the strip, the pin's own driver took
# 38 ps to reach them. The segment lengths and their delays are derived in
# the specification's clocking section.
set pin_box [[$block findBTerm clk_core] getBBox]
lassign [center $pin_box] pin_x pin_y
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set root_x [ord::dbu_to_microns $pin_x]
set strip_y [expr {[ord::dbu_to_microns [[$partitions(0) getBBox] yMax]] + $partition_to_sram / 2}]

foreach iterm [$root_net getITerms] {
  $iterm disconnect
}

proc pin_x {stream} {
  set box [[$::partitions($stream) findITerm clk_core] getBBox]
  ord::dbu_to_microns [lindex [center $box] 0]
}

proc mean_pin_x {streams} {
  set x 0.0
  foreach stream $streams {
    set x [expr {$x + [pin_x $stream] / [llength $streams]}]
  }
  return $x
}

set streams [lsort -integer [array names partitions]]
set half [expr {[llength $streams] / 2}]
set trunk_nets {}
set fork_nets {}
foreach side {west east} offset {-1.0 1.0} members [list \
    [lreverse [lrange $streams 0 [expr {$half - 1}]]] [lrange $streams $half end]] {
  set line [clock_buffer clock_trunk_$side $trunk_buffer [expr {$root_x + $offset}] \
    [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - $row_height}] $root_net]
  lappend trunk_nets $line
  lassign [lmap {one other} $members { lsort -integer [list $one $other] }] inner outer
  set inner_x [mean_pin_x $inner]
  set line [clock_buffer clock_trunk_${side}_[join $inner ""] $trunk_buffer \
    [expr {$inner_x + $offset * $trunk_repeater_offset}] $strip_y $line]
  lappend trunk_nets $line
  set fork [clock_buffer clock_trunk_${side}_fork $trunk_buffer \
    [expr {($inner_x + [mean_pin_x $outer]) / 2}] $strip_y $line]
  lappend fork_nets $fork
  foreach stream [concat $inner $outer] {
    [$partitions($stream) findITerm clk_core] connect $fork
  }
}
set tap_nets {}

# Band centre taps, under the clk_core pin
set tap_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 3 * $row_height}]
set band_root [clock_buffer clock_trunk_root_band $tap_buffer $root_x [expr {$tap_y + $row_height}] $root_net]
set top_tap [clock_buffer clock_tap_top $tap_buffer $root_x $tap_y $band_root]
foreach iterm $top_loads {
  $iterm connect $top_tap
}
lappend tap_nets $top_tap
dict for {region gate} $gates {
  lassign [center [$gate getBBox]] x y
  set net [clock_buffer clock_tap_$region $tap_buffer [ord::dbu_to_microns $x] $tap_y $band_root]
  [$gate findITerm CLK] connect $net
}

# Trunk wires
# The trunk keeps the least width of M6 and M7, the only width in the kit's
# extraction rules, so that the router's and sign-off's extractions agree.
# Wider wires were read at the least width's resistance at sign-off and
# clocked the partitions 25 to 30 ps later there. The wires get four
# times the least spacing (trunk_wire_spacing). The fork nets also take
# M5, the layer of the partitions' pins.
create_ndr -name clock_trunk -spacing $trunk_wire_spacing
foreach net [concat $trunk_nets $fork_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_layers [get_nets [lmap net $trunk_nets { $net getName }]]
set_net_routing -layers $branch_layers [get_nets [lmap net $fork_nets { $net getName }]]

# Stream clocks pass the top to their own partition's pin, each through
# one buffer under the partition.
foreach stream [lsort -integer [array names partitions]] {
  lassign [center [[$partitions($stream) findITerm clk_strm] getBBox]] x y
  insert_buffer -buffer_cell $stream_clock_buffer -net clk_strm$stream \
    -location [list [ord::dbu_to_microns $x] [expr {$south_strip / 2}]] \
    -buffer_name clock_port_strm${stream}_buffer -net_name clock_port_strm$stream
}

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Region trees
# The tree builder works below the ungated top tap and behind the gates
# only, and leaves the trunk as it stands. The taps of the partitions and
# of the gates have one sink each and need no tree: listed, each would get
# one more buffer.
set tree_nets [lmap net $tap_nets { $net getName }]
dict for {region gate} $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set slice_nets [lmap gate [concat {*}[dict values $slice_gates]] { [$gate findITerm GCLK] getNet }]
foreach net $bank_nets {
  if {[llength [$net getITerms]] > $bank_tree_least && $net ni $slice_nets} {
    lappend tree_nets [$net getName]
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -no_gate_clones
set_propagated_clock [all_clocks]

# SRAM branch
# Behind the line store gate a buffer for each half of the band stands beside
# the gate and drives a line along the SRAM row to the nearer pair's pin
# channel. There a buffer clocks the pair, and a repeater drives the line on
# to the outer pair, as on the trunk.
set store_gclk [[[dict get $gates store] findITerm GCLK] getNet]
lassign [center [[dict get $gates store] getBBox]] x y
set gate_x [ord::dbu_to_microns $x]
set ordered [lsort -real -index 0 [lmap pin $sram_pins {
  list [ord::dbu_to_microns [lindex [center [$pin getBBox]] 0]] [ord::dbu_to_microns [lindex [center [$pin getBBox]] 1]] $pin
}]]
set sram_pairs {}
foreach {one other} $ordered {
  lappend sram_pairs [list [expr {([lindex $one 0] + [lindex $other 0]) / 2}] [lindex $one 1] \
    [llength $sram_pairs] [lindex $one 2] [lindex $other 2]]
}
set sram_lines {}
set sram_pair_nets {}
foreach side {west east} offset {-1.0 1.0} {
  set members [lsort -real -index 0 [lmap pair $sram_pairs {
    expr {([lindex $pair 0] - $gate_x) * $offset > 0 ? [list [expr {abs([lindex $pair 0] - $gate_x)}] {*}$pair] : [continue]}
  }]]
  set line [clock_buffer clock_sram_$side $tap_buffer [expr {$gate_x + $offset}] $tap_y $store_gclk]
  lappend sram_lines $line
  foreach member $members {
    lassign $member - pair_x pin_y index one other
    set pair_net [clock_buffer clock_sram_pair$index $tap_buffer $pair_x $pin_y $line]
    lappend sram_pair_nets $pair_net
    $one connect $pair_net
    $other connect $pair_net
    if {$member ne [lindex $members end]} {
      set line [clock_buffer clock_sram_${side}_$index $trunk_buffer \
        [expr {$pair_x + $offset * $trunk_repeater_offset}] $pin_y $line]
      lappend sram_lines $line
    }
  }
}
# Each slice gate stands at its flops' centre and drives one buffer there.
# The tree builder gave slices one or two levels as it saw fit, and gates
# placed away from their flops took up to 65 ps more, which spread the rows'
# slices over 150 ps.
foreach gate [concat {*}[dict values $slice_gates]] {
  set net [[$gate findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  insert_buffer -buffer_cell $slice_clock_buffer -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_store_slice_buffer -net_name clock_store_slice
}

set row_buffers [dict create]
foreach pin $sram_pins {
  regexp {u_ram(\d+)} [[$pin getInst] getName] -> row
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pair_buffer [$iterm getInst]
    }
  }
  set line_net [[$pair_buffer findITerm A] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach gate [dict get $slice_gates $row] {
    [$gate findITerm CLK] connect $line_net
    lappend loads [sta::db_to_sta_pin [$gate findITerm CLK]]
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  insert_buffer -buffer_cell $row_clock_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
    -buffer_name clock_store_row${row}_buffer -net_name clock_store_row$row
  foreach iterm [[[[lindex [dict get $slice_gates $row] 0] findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set row_buffers $row [$iterm getInst]
    }
  }
}
foreach net $sram_lines {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_layers [get_nets [lmap net $sram_lines { $net getName }]]
set_net_routing -layers $branch_layers [get_nets [lmap net $sram_pair_nets { $net getName }]]
detailed_placement
estimate_parasitics -placement

# Balance with the partitions
# Each top region waits until the partitions' leaves have their clock, on
# average over the eight. The wait goes behind the region's gate, right
# ahead of its tree, so the gates stay near the root. A buffer goes in only
# where the region lacks three quarters of a step.
proc balance {region pins target insertion} {
  set count 0
  while {$target - [mean_arrival $pins] >= 0.75 * $::delay_step} {
    insert_buffer -buffer_cell $::delay_buffer {*}$insertion \
      -buffer_name clock_delay_${region}_buffer -net_name clock_delay_$region
    estimate_parasitics -placement
    incr count
  }
  puts [format "clock balance: %s, %d delay buffers, mean %.1f ps for %.1f ps" \
    $region $count [mean_arrival $pins] $target]
}

set port_pins [lmap stream $streams { $partitions($stream) findITerm clk_core }]
set target [expr {[mean_arrival $port_pins] + $partition_clock_latency}]
balance top [dict get $leaves top] $target {-net clock_tap_top}
dict for {region gate} $gates {
  set tree_roots {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_sram_* [[$iterm getInst] getName]]} {
      lappend tree_roots [sta::db_to_sta_pin $iterm]
    }
  }
  balance $region [dict get $leaves $region] $target [list -load_pins $tree_roots]
}
dict for {row buffer} $row_buffers {
  lassign [center [$buffer getBBox]] x y
  balance store_row$row [registers_below [[$buffer findITerm Y] getNet]] $target \
    [list -load_pins [list [sta::db_to_sta_pin [$buffer findITerm A]]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
}

# SRAM lead
# An SRAM's inputs come from the line store registers and from its stream's
# partition, so its pair of SRAMs leads the earlier of the two. The delay
# goes in right ahead of the pair's buffer, where it drives no long wire and
# its estimate holds once routed. The routed ECO then trims it.
set store_mean [mean_arrival [dict get $leaves store]]
foreach inst [$block getInsts] {
  if {![string match clock_sram_pair*_buffer [$inst getName]]} continue
  set pins {}
  set streams_of_pair {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![regexp {u_ram(\d+)} [[$iterm getInst] getName] -> stream]} continue
    lappend pins $iterm
    lappend streams_of_pair $stream
  }
  set partition_mean [expr {[mean_arrival [lmap stream $streams_of_pair { $partitions($stream) findITerm clk_core }]] \
    + $partition_clock_latency}]
  set target [expr {min($store_mean, $partition_mean) - $sram_clock_lead}]
  regexp {clock_sram_(pair\d+)_buffer} [$inst getName] -> pair
  lassign [center [$inst getBBox]] x y
  balance sram_$pair $pins $target [list -load_pins [list [sta::db_to_sta_pin [$inst findITerm A]]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
}
foreach pin $sram_pins {
  puts [format "clock balance: %s at %.1f ps" [[$pin getInst] getName] [late_arrival $pin]]
}

global_connect
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [sta::db_inst_to_sta $inst]
  }
}

# Port budgets against the built trees, then repair at both corners
# Setup is repaired by sizing alone. Once sizing had met setup but for two
# ends 16 ps short, the repair's buffering pass put in 3,700 buffers, which
# took the routed top's cells 41 um2 over release 1.2's; the global routing
# stage closes what sizing leaves.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_read_nets [get_nets -of_objects \
  [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *] -filter "direction == output"]]
set_dont_touch $sram_read_nets
repair_design
unset_dont_touch $sram_read_nets
repair_timing -setup -skip_buffering
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_stage 9_clock_tree
save_stage 9_clock_tree
