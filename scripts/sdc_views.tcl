# Self-contained SDC view of one level and mode, for the timer of the SoC

set design $::env(SDC_VIEW_DESIGN)
set source_sdc $::env(SDC_VIEW_SOURCE)
set netlist $::env(SDC_VIEW_NETLIST)
set spef $::env(SDC_VIEW_SPEF)
set corner $::env(SDC_VIEW_CORNER)
set view $::env(SDC_VIEW_OUT)
set started [clock seconds]

# Layout at one corner. Sign-off's session knows the macros from their
# abstracts, and the helper leaves them out of the clock sinks, so the
# abstracts are read here too.
foreach lef $::env(SDC_VIEW_LEFS) {
  read_lef $lef
}
foreach library $::env(SDC_VIEW_LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design $design
read_spef $spef

# Record every constraint command as the source runs, with the line of the
# source it was called from. The helper propagates the clocks itself, so that
# call has no line. Commands that a recorded one calls are skipped.
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_driving_cell
  set_input_transition set_load set_fanout_load set_timing_derate set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_data_check
  set_max_time_borrow group_path set_ideal_network set_ideal_latency set_units
  set_operating_conditions set_wire_load_model set_wire_load_mode set_max_area
  set_min_pulse_width set_clock_gating_check
}
set source_path [file normalize $source_sdc]
set own_path [file normalize [info script]]
set calls {}
set depth 0

proc caller_line {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {![dict exists $frame file]} continue
    set file [file normalize [dict get $frame file]]
    if {$file eq $::own_path} continue
    if {$file eq $::source_path} {
      return [dict get $frame line]
    }
    return 0
  }
  return 0
}

proc enter_command {words operation} {
  if {$::depth == 0} {
    lappend ::calls [list [caller_line] $words]
  }
  incr ::depth
}

proc leave_command {words code result operation} {
  incr ::depth -1
}

set traced {}
foreach command $constraint_commands {
  if {[info commands ::$command] ne ""} {
    lappend traced [namespace origin ::$command]
  }
}
foreach command $traced {
  trace add execution $command enter enter_command
  trace add execution $command leave leave_command
}

# Source through the helper, as sign-off reads it on the built trees
set ::clock_tree_built 1
if {[catch {source $source_sdc} message]} {
  puts stderr "sdc_views: $source_sdc stopped: $message"
  exit 1
}
foreach command $traced {
  trace remove execution $command enter enter_command
  trace remove execution $command leave leave_command
}

# Words of a recorded command as plain SDC
set all_input_names [lsort [lmap port [all_inputs] {get_full_name $port}]]
set all_output_names [lsort [lmap port [all_outputs] {get_full_name $port}]]
set bus_width {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}
set faults {}

proc object_kind {word} {
  if {[llength $word] == 0} {
    return ""
  }
  set kinds {}
  foreach element $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> kind]} {
      return ""
    }
    lappend kinds [regsub {^sta__} $kind {}]
  }
  return [lsort -unique $kinds]
}

proc quoted {names} {
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      lappend ::faults "name not written: $name"
    }
  }
  return "{[join $names]}"
}

# Whole buses go as NAME[*], the rest bit by bit.
proc port_patterns {names} {
  set bits {}
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict incr bits $base
    } else {
      lappend patterns $name
    }
  }
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      if {[dict get $bits $base] == [dict get $::bus_width $base]} {
        if {"$base\[*\]" ni $patterns} {
          lappend patterns "$base\[*\]"
        }
      } else {
        lappend patterns $name
      }
    }
  }
  return $patterns
}

proc objects {word} {
  set groups {}
  foreach object $word {
    regexp {_p_(?:sta__)?(\w+)$} $object -> kind
    dict lappend groups $kind $object
  }
  set parts {}
  dict for {kind members} $groups {
    set names [lmap member $members {get_full_name $member}]
    switch $kind {
      Port {
        set sorted [lsort $names]
        if {$sorted eq $::all_input_names} {
          lappend parts {[all_inputs]}
        } elseif {$sorted eq $::all_output_names} {
          lappend parts {[all_outputs]}
        } else {
          lappend parts "\[get_ports [quoted [port_patterns $names]]\]"
        }
      }
      Pin { lappend parts "\[get_pins [quoted $names]\]" }
      Clock { lappend parts "\[get_clocks [quoted $names]\]" }
      Instance { lappend parts "\[get_cells [quoted $names]\]" }
      Net { lappend parts "\[get_nets [quoted $names]\]" }
      LibertyCell {
        set cells [lsort -unique [lmap member $members {get_name $member}]]
        lappend parts "\[get_lib_cells [quoted [lmap cell $cells {string cat */ $cell}]]\]"
      }
      default {
        lappend ::faults "object of kind $kind not written"
        lappend parts $kind
      }
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts]\]"
}

proc number {word} {
  if {$word == round($word)} {
    return [format %.0f $word]
  }
  return [regsub {0+$} [format %.4f $word] {}]
}

proc sdc_word {word} {
  if {[object_kind $word] ne ""} {
    return [objects $word]
  }
  if {[string is double -strict $word]} {
    return [number $word]
  }
  if {[regexp {^-?[A-Za-z_][A-Za-z0-9_./*]*$} $word]} {
    return $word
  }
  if {[llength $word] > 1 && [lsearch -not [lmap element $word {string is double -strict $element}] 1] < 0} {
    return "{[join [lmap element $word {number $element}]]}"
  }
  lappend ::faults "word not resolved: $word"
  return $word
}

# Reasons, the blocks of comments in the source. A call takes the block
# nearest above its line. A block without calls of its own (the one above a
# proc, say) is still written where it stands.
set source_file [open $source_sdc]
set source_lines [split [read $source_file] \n]
close $source_file
set blocks {}
set start -1
for {set index 1} {$index <= [llength $source_lines]} {incr index} {
  set comment [string match #* [string trim [lindex $source_lines $index]]]
  if {$comment && $start < 0} {
    set start $index
  } elseif {!$comment && $start >= 0} {
    dict set blocks [expr {$start + 1}] [lmap line [lrange $source_lines $start $index-1] {string trim $line}]
    set start -1
  }
}

proc block_above {line} {
  set found 0
  foreach first [dict keys $::blocks] {
    if {$first < $line} {
      set found $first
    }
  }
  return $found
}

# Clock arrivals that the budgets were placed against
set arrivals {}
set edges {}
foreach call $calls {
  set words [lindex $call 1]
  if {[namespace tail [lindex $words 0]] ni {set_input_delay set_output_delay}} continue
  set clock [lsearch -exact $words -clock]
  if {$clock < 0} continue
  set name [lindex $words $clock+1]
  if {[object_kind $name] ne ""} {
    set name [get_full_name $name]
  }
  if {[lsearch -exact $words -reference_pin] < 0} {
    dict set edges $name 1
  } elseif {![dict exists $arrivals $name]} {
    dict set arrivals $name [mean_clock_arrival $name]
  }
}

# View
set text {}
lappend text "# Generated by scripts/sdc_views.tcl from $source_sdc, $netlist and $spef at $corner, do not edit"
lappend text [lindex $source_lines 0]
if {[dict size $arrivals]} {
  lappend text "#"
  lappend text "# Port budgets count from the register clock pin nearest the mean clock"
  lappend text "# arrival at $corner. The mean arrivals were:"
  foreach name [lsort [dict keys $arrivals]] {
    lappend text "# $name [number [dict get $arrivals $name]] ps"
  }
}
if {[dict size $edges]} {
  lappend text "#"
  lappend text "# These clocks reach no register of this level outside its macros, so"
  lappend text "# their budgets count from the clock's edge:"
  lappend text "# [join [lsort -dictionary [dict keys $edges]] {, }]"
}
lappend text "" "set_units -time ps -capacitance fF"
set previous ""
set written {}
foreach call $calls {
  lassign $call line words
  if {$line > 0} {
    set first [block_above $line]
    foreach other [dict keys $blocks] {
      if {$other < $first && $other ni $written} {
        lappend text "" {*}[dict get $blocks $other]
        lappend written $other
      }
    }
    set block {}
    if {$first} {
      set block [dict get $blocks $first]
      lappend written $first
    }
  } else {
    set block [list "# Clock trees" "# The layout's trees are built, so every clock is propagated, as in sign-off."]
  }
  set command [namespace tail [lindex $words 0]]
  if {$line == 0 && $command ne "set_propagated_clock"} {
    lappend faults "$command set outside the source"
  }
  if {$block ne $previous} {
    lappend text "" {*}$block
    set previous $block
  }
  lappend text [join [concat $command [lmap word [lrange $words 1 end] {sdc_word $word}]]]
}

# Nothing of the helper or of Tcl may be left.
foreach line $text {
  if {[string match #* $line]} continue
  if {[regexp {_p_\w+|\{\*\}|\$[A-Za-z_:]|\m(source|proc|expr|at_mean_arrival|mean_clock_arrival|pin_hold_delay)\M} [regsub -all {\{[^{}]*\}} $line {}] found]} {
    lappend faults "left in: $found in '$line'"
  }
}
if {[llength $calls] == 0} {
  lappend faults "no constraint read from $source_sdc"
}
if {[llength $faults]} {
  foreach fault [lsort -unique $faults] {
    puts stderr "sdc_views: $fault"
  }
  puts stderr "sdc_views: $view not written"
  exit 1
}

file mkdir [file dirname $view]
set output [open $view.part w]
puts $output [join $text \n]
close $output
file rename -force $view.part $view
puts "sdc_views: $view, [llength $calls] commands, [expr {[clock seconds] - $started}] s"
