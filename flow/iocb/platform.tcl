# Kit, macro views and slow-corner libraries, read by every stage

set flow_dir [file dirname [file normalize [info script]]]
set repo [file normalize [file join $flow_dir .. ..]]
source [file join $flow_dir settings.tcl]

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build [setting IOCB_BUILD $repo/build/iocb]
set views [setting IOCB_PORT_VIEWS $repo/build/iocb_port/views]
set partition_lef [setting IOCB_PORT_LEF $views/iocb_port.lef]
set partition_gds [setting IOCB_PORT_GDS $repo/build/iocb_port/11_final.gds]
set partition_lib [setting IOCB_PORT_LIB [lindex [glob -nocomplain $views/iocb_port*slow*.lib $views/iocb_port*ss*.lib] 0]]
set netlist [setting IOCB_NETLIST $build/synth/synth.v]
set sdc [setting IOCB_SDC $repo/constraints/iocb.func.sdc]
set pin_order [setting IOCB_PIN_ORDER $repo/flow/iocb_pins.order]
file mkdir $build

set_thread_count [setting THREADS $thread_count]

# Cell libraries of one process corner, every threshold
proc cell_libraries {process} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      set file $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib
      if {![file exists $file]} {
        append file .gz
      }
      lappend files $file
    }
  }
  return $files
}

# Corners
# Up to placement the stages see the slow corner alone (SS, 0.63 V, 100 C).
# From the clock tree on a stage sets corners before it sources this file,
# and repairs and reports then see the fast corner (FF) too. The views stage
# loads one corner of slow, typical and fast a session. The SRAM has a
# typical view only, which stands in at every corner.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach file [cell_libraries $process] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $platform/lib/NLDM/$sram_cell.lib
    read_liberty -corner $corner $views/iocb_port_[string tolower $process].lib
  }
} else {
  foreach file [cell_libraries SS] {
    read_liberty $file
  }
  read_liberty $platform/lib/NLDM/$sram_cell.lib
  if {$partition_lib ne ""} {
    read_liberty $partition_lib
  }
}
set_dont_use $dont_use

# Wire values
# The kit gives M8 and M9 no resistance, which stops the drop analysis, so
# they take the extraction rules' values.
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Hold into the partitions
# Sign-off's extraction takes the trunk's 0.16 um wires at the least width's
# resistance (3.4 kohm where the router's reads 1.0), so it clocks the
# partitions' pins 30 to 35 ps later at FF than the flow sees, and hold from
# the top into a partition read -9.3 ps there against +24.5 ps in the flow.
# The routed ECO therefore keeps that much more hold at the partitions' clock
# pins. Applied in the earlier repairs, it took 1,600 more hold buffers at
# global routing and left setup 390 ps short.
proc partition_hold_allowance {} {
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::partition_hold_allowance}] \
    [get_pins u_port*/clk_core]
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::sdc
  set_wire_values
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# Slack, clocks and limits of a stage, at each corner
proc report_stage {name} {
  set reports $::build/reports
  file mkdir $reports
  set report [open $reports/$name.txt w]
  with_output_to_variable text {
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
  }
  puts $report $text
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $report "corner $corner"
    with_output_to_variable text {
      report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
      report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
      report_clock_latency -scenes $corner
    }
    puts $report $text
  }
  with_output_to_variable text {
    report_checks -path_delay max -fields {fanout capacitance slew}
    report_checks -path_delay min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
  puts $report $text
  close $report
}

# Clock arrivals
proc late_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

# Register clock pins below a net, through the tree's buffers and the bank
# gates behind a regional gate, less the branches of the cells that match
# skip
proc registers_below {net {skip ""}} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$skip ne "" && [string match $skip [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}
