# Scan chains by location, port buffers, electrical repair and detailed placement
source [file join [file dirname [info script]] platform.tcl]
load_stage 6_global_place

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a clock pin, through buffers and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [first_input $inst]
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}
dict for {clock flops} $domains {
  puts "scan stitch: [llength $flops] flops on $clock"
}

# Snake order: bands of ten rows from the north edge down, each band walked
# east and west in turn
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc snake {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set band [expr {-($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Chain order by clock branch
# A shift hop between two branches of the tree (a bank gate and the regional
# gate, or two gates) carries their skew into its hold check. The flops of
# each branch, the cells that drive their clock pins before the tree is
# built, therefore stand together in a chain, in snake order, and the
# branches follow one another in the snake order of their middle points.
proc branch_order {flops band_height} {
  set branches [dict create]
  foreach inst $flops {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    set branch [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}]
    dict lappend branches $branch $inst
  }
  set keyed {}
  dict for {branch members} $branches {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set band [expr {-(($sum_y / [llength $members]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [snake $members $band_height]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  puts "scan stitch: [dict size $branches] clock branches"
  return $ordered
}

# A chain starts on a flop whose clock comes straight from a regional gate or
# a clock pin, not from a bank gate. The scan input's hold budget counts from
# the mean clock arrival, and a bank's flops come a gate delay later.
proc early_first {flops} {
  set index 0
  foreach inst $flops {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} break
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    if {$gate_clock ne "NULL" && [driver_of [$gate_clock getNet]] eq ""} break
    incr index
  }
  if {$index == [llength $flops]} {
    return $flops
  }
  return [linsert [lreplace $flops $index $index] 0 [lindex $flops $index]]
}

# Chains
# Each domain's snake is cut into equal pieces, one a chain. A chain must not
# end on a synchronizer's first stage, whose output may feed nothing but the
# second stage, so the last such flop trades places with the nearest other.
set chains [dict create]
foreach entry $scan_chains {
  lassign [split $entry :] clock chain
  dict lappend chains $clock $chain
}
set scan_cell [$db findMaster $scan_buffer]
# Chain list for the shift simulation: number, clock, length, then the
# flops from scan_in to scan_out
file mkdir $build/reports
set chain_list [open $build/reports/scan_chains.txt w]
set chain_order {}
dict for {clock numbers} $chains {
  set ordered [branch_order [dict get $domains $clock] $band_height]
  set count [llength $numbers]
  set size [expr {([llength $ordered] + $count - 1) / $count}]
  foreach chain $numbers {
    set flops [lrange $ordered 0 [expr {$size - 1}]]
    set ordered [lrange $ordered $size end]
    set flops [early_first $flops]
    for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
      if {![string match $scan_sync_first_stage [[lindex $flops $last] getName]]} break
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    # scan_in drives the first flop, each QN the next SI
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    # The last QN reaches scan_out through a buffer of its own, as the net
    # may already carry a functional port. The tie cell that held the port
    # low goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [driver_of [$port getNet]]
    if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
    }
    set buffer [odb::dbInst_create $block $scan_cell "scan_out_buffer_$chain"]
    [first_input $buffer] connect $previous
    [$buffer findITerm Y] connect [$port getNet]
    lassign [center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend chain_order {*}$flops
    puts $chain_list "$chain $clock [llength $flops] [join [lmap inst $flops { $inst getName }] " "]"
    puts "scan stitch: chain $chain on $clock, [llength $flops] flops"
  }
}
close $chain_list

# Scan enable tree
# Leaf buffers drive runs of neighbouring flops in snake order, which the
# chains no longer follow where they change clock branch, and each
# level above drives runs of the buffers below, up to one buffer at the port.
# The partitions' scan_en pins hang on the port's own net.
set port_net [[$block findBTerm scan_en] getNet]
set loads [lmap inst [snake $chain_order $band_height] { $inst findITerm SE }]
set level 0
while {1} {
  set count [llength $loads]
  set groups [expr {($count + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  set next {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $scan_enable_fanout}] [expr {($group + 1) * $scan_enable_fanout - 1}]]
    set buffer [odb::dbInst_create $block $scan_cell "scan_enable_buffer_${level}_$group"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$group"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $members {
      $load disconnect
      $load connect $net
      lassign [center [$load getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend next [first_input $buffer]
  }
  set loads $next
  incr level
  if {[llength $loads] == 1} break
}
[lindex $loads 0] connect $port_net
puts "scan stitch: scan_en tree of $level levels"

source $repo/flow/unloaded.tcl
remove_unloaded_buffers
global_connect

# Port buffers
# buffer_ports passes over scan_en and test_mode, which case analysis holds,
# so they get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $scan_buffer -net $port \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair and legalization
# repair_design passes over nets that case analysis holds, and scan_en and
# test_mode reach all eight partitions across the die. They are freed for
# the repair, so that their long nets get buffers too.
#
# The SRAMs' read outputs are left to the later stages. Buffered here for
# length alone, their nets took 2,554 buffers along the strip above the
# partitions and in the SRAM pin channels, which the tree stage's setup
# repair took out in one build and kept in the next, where the routed ECO
# then could not close. The macro drives 0.5 pF within its own slew limit,
# and the routed ECO buffers the nets that its real wires put over the limit.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set sram_read_nets [get_nets -of_objects \
  [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *] -filter "direction == output"]]
set_dont_touch $sram_read_nets
repair_design
unset_dont_touch $sram_read_nets
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
improve_placement
check_placement -verbose

save_stage 7_detail_place
