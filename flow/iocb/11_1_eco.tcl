# Slew and hold repair on the routed wires, and the routes that they need
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] platform.tcl]
load_stage 11_route
set reports $build/reports
set block [ord::get_db_block]
set_extraction_rules_file $platform/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer

# The next drive of the same kind and threshold, with the same pins
proc stronger {master} {
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> kind drive fast vt]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$other getName] -> other_kind other_drive - other_vt]} continue
      if {$other_kind ne $kind || $other_vt ne $vt || $other_drive <= $drive || $other_drive >= $best_drive} continue
      if {[llength [$other getMTerms]] != [llength [$master getMTerms]]} continue
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern [$other getName]]} {
          set barred 1
        }
      }
      if {$barred} continue
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Every cell's master and place; the placed ones are locked for the edits.
proc hold_cells {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  return $states
}

# New and resized cells are legalized around the others, which stay put.
# Nets of new, resized or moved cells lose their wires and are routed again.
proc route_changes {before label} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $label: [dict size $touched] nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -output_drc $::reports/eco_drc.rpt -droute_end_iter 64 -droute_time_limit $::route_time_limit
}

# Slew
# The placement estimates miss the detours of long band nets, and about 190
# pins on them came out over the kit's 320 ps of slew at SS. repair_design
# on the routed wires also buffers against crosstalk, which no limit asks
# for, and put 10,900 buffers on 8,800 nets here. So each net with a pin over
# the limit, less a margin, gets a stronger driver or, where none of the
# driver's kind is stronger, a buffer halfway between the driver and its
# loads. A buffer beside the driver left the whole wire on its own output,
# and a 213 um net read 495 ps at SS in sign-off. The test enables are constant
# under case analysis, which hides their slew from the timer, while sign-off
# checks it.
proc repair_slew {label} {
  global eco_rounds eco_slew_margin eco_slew_limit eco_buffer
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -for_timing
    set_max_transition [expr {(1.0 - $eco_slew_margin / 100.0) * $eco_slew_limit}] [current_design]
    unset_case_analysis [get_ports {scan_en test_mode}]
    with_output_to_variable violators {
      report_check_types -max_slew -violators
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    set nets [dict create]
    foreach line [split $violators \n] {
      if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
    puts "eco $label round $round: [dict size $nets] nets with a pin over [expr {100 - $eco_slew_margin}]% of the limit"
    if {[dict size $nets] == 0} break

    set before [hold_cells]
    set resized 0
    set buffered 0
    dict for {name net} $nets {
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[$inst isDoNotTouch]} continue
      set master [stronger [$inst getMaster]]
      if {$master ne ""} {
        replace_cell [sta::db_inst_to_sta $inst] [$master getName]
        incr resized
      } else {
        lassign [$inst getLocation] driver_x driver_y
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
        set x [expr {($driver_x + $sum_x / max($count, 1)) / 2}]
        set y [expr {($driver_y + $sum_y / max($count, 1)) / 2}]
        insert_buffer -buffer_cell $eco_buffer -net $name -buffer_name eco_slew_buffer -net_name eco_slew \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr buffered
      }
    }
    puts "eco $label round $round: $resized drivers made stronger, $buffered buffers put halfway along their nets"
    route_changes $before "$label round $round"
    if {$round == $eco_rounds} {
      puts "eco $label: the last round's edits were not measured again"
    }
  }
}
repair_slew slew

# Clock slew
# Sign-off holds every register clock pin to 60 ps of slew. The tree builder
# judges its leaves at placement, and a leaf whose wires detour through the
# SRAM band can come out well over on the routed wires (101 ps on 42 line
# store registers once the spare flops had changed the clustering). Such a
# leaf's buffer gets the next drive up, a round at a time. A leaf that is
# over with the strongest drive has registers placed far from the rest (a
# read data slice with four of its 16 flops 40 um away read 62.9 ps at TT in
# sign-off), so its pins over the limit get a buffer of their own at their
# centre.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_parasitics -for_timing
  set nets [dict create]
  set late_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $eco_clock_slew_limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
    dict lappend late_pins [$net getName] $pin
  }
  puts "eco clock slew round $round: [dict size $nets] clock nets with a register pin over $eco_clock_slew_limit ps"
  if {[dict size $nets] == 0} break

  set before [hold_cells]
  set resized 0
  dict for {name net} $nets {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [stronger [$inst getMaster]]
    if {$master eq ""} {
      set pins [dict get $late_pins $name]
      set blocks [lmap pin $pins { expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? $pin : [continue]} }]
      if {[llength $blocks] || [llength $pins] == [llength [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == input"]]} {
        puts "eco clock slew: no stronger drive for [$inst getName]"
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $pins]
      insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
        -buffer_name clock_eco_slew_buffer -net_name clock_eco_slew
      puts "eco clock slew: a buffer for $count pins of $name"
      incr resized
      continue
    }
    $inst setDoNotTouch 0
    replace_cell [sta::db_inst_to_sta $inst] [$master getName]
    $inst setDoNotTouch 1
    incr resized
  }
  puts "eco clock slew round $round: $resized clock buffers made stronger or added"
  if {$resized == 0} break
  route_changes $before "clock slew round $round"
}

# SRAM lead
# The delay ahead of each SRAM pair's clock buffer was set from estimates. On
# the routed wires each delay buffer's threshold is chosen again so that the
# pair leads the registers that drive it by sram_clock_lead. Cells of one
# footprint and other thresholds need no new placement or routing.
extract_parasitics -for_timing

# The clock cells are dont_touch from the tree stage on.
proc swap_threshold {inst master} {
  $inst setDoNotTouch 0
  replace_cell [sta::db_inst_to_sta $inst] $master
  $inst setDoNotTouch 1
}

set store_mean [mean_arrival [registers_below [[[$block findInst $line_store_gate] findITerm GCLK] getNet] clock_sram_*]]
set flavors {}
foreach vt {SL L R} {
  lappend flavors [regsub {_ASAP7_75t_\w+$} $delay_buffer _ASAP7_75t_$vt]
}
foreach inst [$block getInsts] {
  if {![regexp {^clock_sram_(pair\d+)_buffer$} [$inst getName] -> pair]} continue
  set pins {}
  set partition_pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![regexp {u_ram(\d+)} [[$iterm getInst] getName] -> stream]} continue
    lappend pins $iterm
    lappend partition_pins [[$block findInst u_port$stream] findITerm clk_core]
  }
  set target [expr {min($store_mean, [mean_arrival $partition_pins] + $partition_clock_latency) - $sram_clock_lead}]
  set chain {}
  foreach other [$block getInsts] {
    if {[string match clock_delay_sram_${pair}_buffer* [$other getName]]} {
      lappend chain $other
    }
  }
  set start [mean_arrival $pins]

  # Effect of each threshold on one buffer of the chain, then the mix of
  # thresholds that comes nearest the target
  set best_mix [lrepeat [llength $chain] [lindex $flavors 1]]
  if {[llength $chain] > 0} {
    set steps {}
    foreach flavor $flavors {
      swap_threshold [lindex $chain 0] $flavor
      lappend steps [expr {[mean_arrival $pins] - $start}]
    }
    swap_threshold [lindex $chain 0] [lindex $flavors 1]
    set base [expr {$start - [lindex $steps 1]}]
    set best 1e9
    set count [llength $chain]
    for {set fast 0} {$fast <= $count} {incr fast} {
      for {set slow 0} {$fast + $slow <= $count} {incr slow} {
        set plain [expr {$count - $fast - $slow}]
        set arrival [expr {$base + $fast * [lindex $steps 0] + $plain * [lindex $steps 1] + $slow * [lindex $steps 2]}]
        if {abs($arrival - $target) < $best} {
          set best [expr {abs($arrival - $target)}]
          set best_mix [concat [lrepeat $fast [lindex $flavors 0]] [lrepeat $plain [lindex $flavors 1]] \
            [lrepeat $slow [lindex $flavors 2]]]
        }
      }
    }
    foreach cell $chain flavor $best_mix {
      swap_threshold $cell $flavor
    }
  }
  puts [format "eco sram lead: %s, %d delay buffers, %.1f ps to %.1f ps for %.1f ps (lead %.1f ps)" \
    $pair [llength $chain] $start [mean_arrival $pins] $target [expr {$target + $sram_clock_lead - [mean_arrival $pins]}]]
}

# Hold into the partitions
# One round of hold repair with sign-off's later reading of the partitions'
# clock pins allowed for (partition_hold_allowance in platform.tcl).
extract_parasitics -for_timing
set_max_transition $eco_slew_limit [current_design]
partition_hold_allowance
puts [format "eco hold: worst hold %.1f ps with the allowance" [sta::worst_slack -min]]
if {[sta::worst_slack -min] < 0} {
  set before [hold_cells]
  repair_timing -hold -hold_margin 0
  route_changes $before hold
}

# Slew once more
# The clock slew and hold rounds route nets again, and in the 1.3 working
# build one of them left a pin at 357 ps that no later round looked at.
repair_slew "final slew"
set_max_transition $eco_slew_limit [current_design]

check_wiring
drt::check_drc -output_file $reports/eco_check_drc.rpt
save_stage 11_1_eco

extract_parasitics -for_timing
report_stage 11_1_eco
