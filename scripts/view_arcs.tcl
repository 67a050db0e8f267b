# Port arcs of each level's timing views beside flat timing of the same paths
# Inputs come from the environment (see tools/top.mk, target view-arcs).

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view arcs: $name is not set"
  }
  set path $::env($name)
  if {![file exists $path]} {
    error "view arcs: $name names $path, which does not exist"
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set repo [file normalize [file join [file dirname [info script]] ..]]
set platform [input PLATFORM_DIR]
set top_netlist [input TOP_NETLIST]
set top_spef [input TOP_SPEF]
set partition_netlist [input PARTITION_NETLIST]
set partition_spef [input PARTITION_SPEF]
set partition_views [input PARTITION_VIEWS]
set top_views [input TOP_VIEWS]
set sdc [input SDC_FUNC]
set out [setting VIEW_ARCS_DIR $repo/build/view_arcs]
file mkdir $out

# Arcs compared
# A partition arc is a pin of u_port0 as the top sees it, a top arc a port
# of the die, and the stream pins reach the die's stream 0. The ordinary
# arcs are taken at their worst clock. A reset pin reaches a synchronizer
# in each of several domains and is timed at each named clock.
set arcs {
  partition cfg_valid {}
  partition ram_wr_ack {}
  partition strm_wvalid {}
  partition strm_wdata[0] {}
  partition ram_wr_valid {}
  partition line_head_valid {}
  partition strm_wready {}
  partition strm_bvalid {}
  top chi_rxrspflitv {}
  top chi_txreqlcrdv {}
  top apb_psel {}
  top strm0_wvalid {}
  top chi_txreqflitv {}
  top apb_pready {}
  top strm0_wready {}
  top strm0_bvalid {}
}
set reset_arcs {
  partition rst_core_n clk_core
  partition rst_core_n clk_strm0
  partition rst_strm_n clk_strm0
  top rst_core_n clk_core
  top rst_core_n clk_strm0
  top rst_core_n pclk
  top rst_strm0_n clk_strm0
  top presetn pclk
}
set partition_instance u_port0
set partition_cell iocb_port
set corners {SS FF}
set sessions {partition top flat}

# A reset pin has only its bound on the wire, a late check, so its arcs
# are timed late at both corners. Other arcs are timed late at SS and early
# at FF.
proc delay_of {pin corner} {
  if {[string match rst_* $pin] || $pin eq "presetn" || $corner eq "SS"} {
    return max
  }
  return min
}

proc input_stamps {} {
  set stamps {}
  foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC_FUNC} {
    lappend stamps [file normalize $::env($name)] [file mtime $::env($name)]
  }
  foreach corner $::corners {
    set corner [string tolower $corner]
    foreach view [list $::partition_views/iocb_port_$corner.lib $::top_views/iocb_$corner.lib] {
      if {![file exists $view]} {
        error "view arcs: no view $view"
      }
      lappend stamps [file normalize $view] [file mtime $view]
    }
  }
  return $stamps
}

proc read_result {session corner} {
  set result $::out/$session.$corner.result
  if {![file exists $result]} {
    error "view arcs: no result of the $session session at $corner ($result)"
  }
  set file [open $result]
  set figures [read $file]
  close $file
  if {[dict get $figures inputs] ne [input_stamps]} {
    error "view arcs: $result was timed from other inputs"
  }
  return [dict get $figures arcs]
}

# Table of the sessions
# A session without SESSION gathers what the six left. The flat value is
# the arc value that gives the flat path's slack, so the difference is the
# view's error on that path.
proc table_line {cells widths} {
  set text {}
  foreach cell $cells width $widths align {- - - - - "" "" "" "" ""} {
    lappend text [format %${align}*s $width $cell]
  }
  string trimright [join $text "  "]
}

if {[setting SESSION ""] eq ""} {
  foreach corner $corners {
    set partition [read_result partition $corner]
    set top [read_result top $corner]
    set flat [read_result flat $corner]
    foreach {level pin clock} [concat $arcs $reset_arcs] {
      set key $level/$pin/$clock
      set view [dict get [expr {$level eq "partition" ? $partition : $top}] $key]
      set timed [dict get $flat $key]
      set gap [expr {[dict get $view slack] - [dict get $timed slack]}]
      if {[dict get $view kind] eq "output" && [dict get $view delay] eq "min"} {
        set gap [expr {-$gap}]
      }
      set value [dict get $view value]
      dict set clock_of $key $corner [dict get $view clock]
      dict set row_of $key $corner [list $value [expr {$value + $gap}] [expr {-$gap}] \
        [dict get $view check] [dict get $timed register] [dict get $view slack] [dict get $timed slack]]
    }
  }

  set table $out/view_arcs.rst
  set file [open $table w]
  puts $file "View arcs against flat timing"
  puts $file "============================="
  puts $file ""
  puts $file "Written by ``scripts/view_arcs.tcl`` (``make view-arcs``) from:"
  puts $file ""
  puts $file "- top netlist ``$top_netlist`` and parasitics ``$top_spef``"
  puts $file "- partition netlist ``$partition_netlist`` and parasitics ``$partition_spef``"
  puts $file "- views ``$partition_views`` and ``$top_views``"
  puts $file ""
  puts $file "Values are in ps. A partition arc is ``$partition_instance``'s pin in the top. The view"
  puts $file "value is the setup or hold time at an input and the delay from the clock pin"
  puts $file "at an output, and a reset's recovery is timed as a setup time at both"
  puts $file "corners. The flat value is the one that would give the flat path's slack, so"
  puts $file "view less flat is the view's error. It is pessimistic where positive for a"
  puts $file "setup or hold time and a latest output delay, and where negative for an"
  puts $file "earliest one. Port budgets count from each clock's source edge in every"
  puts $file "session, so the slack of a port path here is not sign-off's."
  puts $file ""
  foreach {title list} [list "Port arcs" $arcs "Reset arcs" $reset_arcs] {
    set header {corner arc clock check register view flat view-flat "view slack" "flat slack"}
    set lines {}
    foreach corner $corners {
      foreach {level pin clock} $list {
        lassign [dict get $row_of $level/$pin/$clock $corner] value flat gap check register view_slack flat_slack
        lappend lines [list $corner "$level $pin" [dict get $clock_of $level/$pin/$clock $corner] \
          $check $register [format %.1f $value] [format %.1f $flat] [format %.1f $gap] \
          [format %.1f $view_slack] [format %.1f $flat_slack]]
      }
    }
    set widths [lmap column $header {string length $column}]
    foreach line $lines {
      set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $file $title
    puts $file [string repeat - [string length $title]]
    puts $file ""
    puts $file $rule
    puts $file [table_line $header $widths]
    puts $file $rule
    foreach line $lines {
      puts $file [table_line $line $widths]
    }
    puts $file $rule
    puts $file ""
  }
  close $file
  puts "table written to $table"
  exit 0
}

set session [setting SESSION ""]
set corner [setting CORNER ""]
if {$session ni $sessions || $corner ni $corners} {
  error "view arcs: SESSION must be one of $sessions and CORNER one of $corners, not '$session' and '$corner'"
}
set result $out/$session.$corner.result
file delete $result
set input_record [input_stamps]
set view_corner [string tolower $corner]
if {$session eq "flat"} {
  set partition_arcs [read_result partition $corner]
  set top_arcs [read_result top $corner]
}

# Libraries of the corner
# The SRAM's typical view stands in at every corner, as in sign-off.
foreach vt {RVT LVT SLVT} {
  foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    set library $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    if {![file exists $library]} {
      append library .gz
    }
    if {![file exists $library]} {
      error "view arcs: no $group $vt library at $corner in $platform/lib/NLDM"
    }
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Design of the session
# The top's view stands alone in a shell whose ports are the die's.
switch $session {
  partition {
    read_liberty $partition_views/iocb_port_$view_corner.lib
    read_lef $partition_views/iocb_port.lef
    read_verilog $top_netlist
    link_design iocb
    read_spef $top_spef
  }
  top {
    read_liberty $top_views/iocb_$view_corner.lib
    read_lef $top_views/iocb.lef
    set source [open $top_netlist]
    set ports {}
    set declarations {}
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*(input|output|inout)\s*(\[[0-9:]+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  [string trim $line]"
      } elseif {[llength $ports] > 0} {
        break
      }
    }
    close $source
    if {[llength $ports] == 0} {
      error "view arcs: no port declarations in the head of $top_netlist"
    }
    set shell $out/iocb_shell.v
    set file [open $shell w]
    puts $file "module iocb_shell ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  iocb u_view ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $shell
    link_design iocb_shell
  }
  flat {
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design -hier iocb
    read_spef $top_spef
    foreach partition [get_cells -filter "is_hierarchical == true" *] {
      read_spef -path [get_full_name $partition] $partition_spef
    }
  }
}

# Constraints
# Every session reads the same functional SDC before any tree is known, so
# each port budget counts from its clock's source edge and the paths meet
# the same outside in every session.
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partitions' own crossings, as in flat timing
if {$session eq "flat"} {
  foreach stream [get_clocks -quiet clk_strm*] {
    set_max_delay 1111 -ignore_clock_latency -from $stream -to [get_clocks clk_core]
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to $stream
    set_false_path -hold -from $stream -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to $stream
  }
}

proc object {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  if {$found eq ""} {
    error "view arcs: no pin or port $name"
  }
  return $found
}

# A view's path can end at a pin of another partition, which flat timing
# passes through on the way to its register.
proc path_end {option name} {
  set found [object $name]
  if {[get_property $found is_port] == 0 && [get_property $found is_hierarchical]} {
    return [list -through $found]
  }
  return [list $option $found]
}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "view arcs: no $delay path $args"
  }
  return [lindex $paths 0]
}

# The view's worst path for an arc, at the clock named or at any. A path
# that leaves a partition and comes back into one passes two of its arcs,
# and flat timing also gives it the clock reconvergence credit inside the
# partition, which the view cannot, so such paths are passed over.
proc view_path {delay kind clock args} {
  set far [expr {$kind eq "input" ? "startpoint" : "endpoint"}]
  set near_clock [expr {$kind eq "input" ? "endpoint_clock" : "startpoint_clock"}]
  set paths [find_timing_paths -path_delay $delay {*}$args -sort_by_slack \
    -group_path_count 200 -endpoint_path_count 20]
  foreach path $paths {
    set pin [get_property $path $far]
    if {$clock ne "" && [get_name [get_property $path $near_clock]] ne $clock} {
      continue
    }
    if {[get_property $pin is_port] ||
        [get_property [get_cells -of_objects $pin] ref_name] ne $::partition_cell} {
      return $path
    }
  }
  error "view arcs: no $delay path $args at clock '$clock' outside the partitions among [llength $paths]"
}

proc report_text {delay args} {
  with_output_to_variable text {
    report_checks -path_delay $delay {*}$args -format full_clock_expanded -digits 2
  }
  return $text
}

proc pattern {name} {
  regsub -all {[][$.^()*+?{}|\\]} $name {\\&}
}

# The view's value of an arc is read where the session's timer applies it:
# the setup or hold time at an input pin, the delay from the clock pin at an
# output. The report gives a setup time as its step in the required time,
# which is the setup time with its sign turned.
proc view_value {text pin cell kind} {
  if {$kind eq "input"} {
    if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $text -> value check]} {
      error "view arcs: no library setup or hold time at $pin in\n$text"
    }
    if {$check eq "setup"} {
      set value [expr {-$value}]
    }
    return [list $value $check]
  }
  set line "\\n\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[\\^v\]\\s+[pattern $pin] \\([pattern $cell]\\)"
  if {![regexp $line $text -> value]} {
    error "view arcs: no delay at $pin in\n$text"
  }
  return [list $value output]
}

set figures {}
set report $out/$session.$corner.rpt
set file [open $report w]
foreach {level pin clock} [concat $arcs $reset_arcs] {
  set key $level/$pin/$clock
  set delay [delay_of $pin $corner]
  set name [expr {$level eq "partition" ? "$partition_instance/$pin" : $pin}]
  if {$session eq "flat"} {

    # The same path as in the view's session, now through the level's registers
    set view [dict get [expr {$level eq "partition" ? $partition_arcs : $top_arcs}] $key]
    set kind [dict get $view kind]
    set clock [get_clocks [dict get $view clock]]
    if {$level eq "partition" && $kind eq "input"} {
      set where [concat [path_end -from [dict get $view start]] [list -through [object $name] -to $clock]]
    } elseif {$level eq "partition"} {
      set where [concat [list -from $clock -through [object $name]] [path_end -to [dict get $view end]]]
    } elseif {$kind eq "input"} {
      set where [list -from [object $name] -to $clock]
    } else {
      set where [list -from $clock -to [object $name]]
    }
    set path [worst $delay {*}$where]
    set register [get_full_name [get_property $path [expr {$kind eq "input" ? "endpoint" : "startpoint"}]]]
    dict set figures $key [list kind $kind delay $delay slack [get_property $path slack] register $register]
    puts $file [report_text $delay {*}$where]
    continue
  }
  if {$session ne $level} {
    continue
  }

  # The arc's worst path in the view's session, then that path alone
  set kind [get_property [object $name] direction]
  if {$level eq "partition" && $kind eq "input"} {
    set found [view_path $delay $kind $clock -to [object $name]]
  } elseif {$level eq "partition"} {
    set found [view_path $delay $kind $clock -through [object $name]]
  } elseif {$kind eq "input"} {
    set found [view_path $delay $kind $clock -from [object $name]]
  } else {
    set found [view_path $delay $kind $clock -to [object $name]]
  }
  set start [get_property $found startpoint]
  set end [get_property $found endpoint]
  set clock [get_property $found [expr {$kind eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
  if {$level eq "top" && $kind eq "input"} {
    set where [list -from $start -to $clock]
  } elseif {$level eq "top"} {
    set where [list -from $clock -to $end]
  } elseif {$kind eq "input"} {
    set where [list -from $start -through [object $name] -to $clock]
  } else {
    set where [list -from $clock -through [object $name] -to $end]
  }
  set path [worst $delay {*}$where]
  set text [report_text $delay {*}$where]
  set cell [expr {$level eq "partition" ? $partition_cell : "iocb"}]
  set shown [expr {$level eq "partition" ? $name : "u_view/$pin"}]
  lassign [view_value $text $shown $cell $kind] value check
  dict set figures $key [list kind $kind delay $delay check $check value $value \
    slack [get_property $path slack] start [get_full_name $start] end [get_full_name $end] \
    clock [get_name $clock]]
  puts $file $text
}
close $file

# Figures for the table
if {[input_stamps] ne $input_record} {
  error "view arcs: an input was rewritten during the session"
}
set file [open $result w]
puts $file [list session $session corner $corner inputs $input_record arcs $figures]
close $file
puts "view arcs $session $corner: [dict size $figures] arcs, details in $report"
