# Routing markers left by the routed ECO, and the slew of the nets rerouted
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] platform.tcl]
load_stage 11_1_eco
set reports $build/reports
set block [ord::get_db_block]
set_extraction_rules_file $platform/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer

# Nets named by the markers of a check report
proc marked_nets {report} {
  set names [dict create]
  set file [open $report r]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    }
  }
  close $file
  return [dict keys $names]
}

# Signal nets with a pin over the routed ECO's share of the slew limit, on
# the extracted wires. The test enables are freed, as in the routed ECO.
proc slew_nets {} {
  extract_parasitics -for_timing
  set_max_transition [expr {(1.0 - $::eco_slew_margin / 100.0) * $::eco_slew_limit}] [current_design]
  unset_case_analysis [get_ports {scan_en test_mode}]
  with_output_to_variable violators {
    report_check_types -max_slew -violators
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_max_transition $::eco_slew_limit [current_design]
  set nets [dict create]
  foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }
  return $nets
}

# The next drive of the same kind and threshold, as in the routed ECO, but
# with the scan flops free to take one. The flow bars SDF* so that no repair
# swaps a register's kind; a stronger drive of the same kind keeps its pins
# and its chain.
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
        if {[string match $pattern [$other getName]] && ![string match SDFH* [$other getName]]} {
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

# The ECO's routing calls reroute only the nets of the cells that they
# changed, and around the SRAMs' pin edges their last markers stayed put
# from call to call, between wires that none of them was free to move. A
# round here takes the wires off every net that a marker names and routes
# them again with all their neighbours in place. The global router moves
# some neighbours too, and in the first build of this stage one of them, a
# read data register's output, came back 150 um long over u_ram5 at 377 ps
# of slew in sign-off. So once no marker is left, a round repairs every net
# over the routed ECO's share of the limit and routes the nets of the cells
# that it changed, and the rounds go on until neither is left. Edits on a
# layout with markers made new ones in the congested band faster than the
# router cleared them.
set clean_rounds 8
for {set round 1} {$round <= $clean_rounds} {incr round} {
  drt::check_drc -output_file $reports/clean_$round.rpt
  set names [marked_nets $reports/clean_$round.rpt]
  set slow_nets [slew_nets]
  puts "clean round $round: [llength $names] nets named by markers, [dict size $slow_nets] nets over the slew share"
  if {[llength $names] == 0 && [dict size $slow_nets] == 0} break
  if {[llength $names] > 0} {
    set slow_nets [dict create]
  }

  # Stronger drivers, or a buffer halfway to the loads where the driver has
  # no stronger drive of its kind, as in the routed ECO. New and resized
  # cells are legalized around the others.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  set resized 0
  set buffered 0
  dict for {name net} $slow_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} continue
    set master [stronger [$inst getMaster]]
    if {$master ne ""} {
      replace_cell [sta::db_inst_to_sta $inst] [$master getName]
      incr resized
      continue
    }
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
    insert_buffer -buffer_cell $eco_buffer -net $name -buffer_name clean_slew_buffer -net_name clean_slew \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr buffered
  }
  puts "clean round $round: $resized drivers made stronger, $buffered buffers put halfway along their nets"

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $changed] > 0} {
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }

  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/clean_drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit
}

puts "clean: [dict size [slew_nets]] nets over the slew share at the end"
check_wiring
drt::check_drc -output_file $reports/clean_check_drc.rpt
save_stage 11_2_clean

extract_parasitics -for_timing
report_stage 11_2_clean
