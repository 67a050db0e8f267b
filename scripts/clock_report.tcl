# clk_core across both levels, flat: trunk latency to every regional gate,
# insertion and skew, gate coverage and the SLVT share, at the slow corner.
# Inputs come from the environment (see tools/top.mk, target clock-report).

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
  set path $::env($name)
  if {![file exists $path]} {
    error "clock report: $name names $path, which does not exist"
  }
  return $path
}

set platform $::env(PLATFORM_DIR)
set top_netlist [input TOP_NETLIST]
set top_spef [input TOP_SPEF]
set partition_netlist [input PARTITION_NETLIST]
set partition_spef [input PARTITION_SPEF]
set sdc [input TOP_SDC]
proc optional {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set table [optional LATENCY_TABLE]
set extraction [optional EXTRACTION]
if {$extraction eq ""} {
  set extraction "the router's parasitics"
}
set gates_out [optional GATE_LATENCY_OUT]
set gates_beside [optional GATE_LATENCY_BESIDE]
set path_report [optional GATE_PATH_REPORT]

# Limits of the specification (ps, %)
set gate_limit 200.0
set insertion_limit 600.0
set skew_limit 100.0
set coverage_least 90.0
set slvt_most 28.0
set stream_insertion_limit 350.0
set stream_skew_limit 80.0

# Slow corner, both netlists, each level's own parasitics
foreach vt {RVT LVT SLVT} {
  foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier iocb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
set partitions {}
for {set stream 0} {[sta::find_instance u_port$stream] ne "NULL"} {incr stream} {
  lappend partitions u_port$stream
}
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# Registers and gates of clk_core
# A register's clock is followed back through buffers, inverters and gates
# to its port. Registers that pass a gate on the way are behind one.
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc trace_clock {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return [list "" $gated]
    }
    set net [$input getNet]
  }
  return [list "" $gated]
}

set registers 0
set behind 0
set earliest 1e9
set latest -1e9
set earliest_pin ""
set latest_pin ""
set derated_earliest 1e9
set gates {}
set bank_gates 0
set stream_arrivals [dict create]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  # A regional gate takes clk_core straight from the trunk. The bank gates
  # stand behind a regional gate, or on a stream clock.
  if {[string match ICG* $master]} {
    lassign [trace_clock [$inst findITerm CLK]] port gated
    if {$port eq "clk_core" && !$gated} {
      lappend gates $inst
    } else {
      incr bank_gates
    }
    continue
  }
  if {![regexp {^(DFF|SDF)} $master]} continue
  set clock_pin [$inst findITerm CLK]
  lassign [trace_clock $clock_pin] port gated
  if {[string match clk_strm* $port]} {
    set late [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]
    dict lappend stream_arrivals $port $late
    continue
  }
  if {$port ne "clk_core"} continue
  incr registers
  incr behind $gated
  # Skew is the spread of the late arrivals, the insertion delays of one
  # corner. The early arrivals carry the 5% early derate, and their spread
  # to the late ones is kept for the log only.
  set pin [sta::db_to_sta_pin $clock_pin]
  set late [get_property $pin arrival_max_rise]
  set derated_earliest [expr {min($derated_earliest, [get_property $pin arrival_min_rise])}]
  if {$late < $earliest} {
    set earliest $late
    set earliest_pin [$inst getName]
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin [$inst getName]
  }
}
if {$registers == 0} {
  error "clock report: no register on clk_core"
}

# Trunk latency to every regional gate
set rows {}
set failed 0
foreach gate [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set latency [get_property [sta::db_to_sta_pin [$gate findITerm CLK]] arrival_max_rise]
  set verdict [expr {$latency <= $gate_limit ? "met" : "missed"}]
  if {$verdict eq "missed"} {
    set failed 1
  }
  lappend rows [list [$gate getName] $latency $verdict]
  puts [format "gate %-40s %6.1f ps  %s" [$gate getName] $latency $verdict]
}
if {[llength $rows] != 10} {
  puts "clock report: [llength $rows] regional gates found, the specification has 10"
  set failed 1
}

# Gate latencies of this extraction for a later run, and those of an
# earlier run for the column beside
if {$gates_out ne ""} {
  set file [open $gates_out w]
  foreach row $rows {
    puts $file [lrange $row 0 1]
  }
  close $file
}
set beside [dict create]
if {$gates_beside ne ""} {
  set file [open [input GATE_LATENCY_BESIDE]]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "clock report: unreadable line in $gates_beside: $line"
    }
    dict set beside {*}$line
  }
  close $file
  foreach row $rows {
    if {![dict exists $beside [lindex $row 0]]} {
      error "clock report: $gates_beside has no latency for [lindex $row 0]"
    }
  }
}

# Clock paths of the latest gate and of the earliest partition gate, stage
# by stage
set worst [lindex [lsort -real -decreasing -index 1 $rows] 0 0]
set nearest [lindex [lsort -real -index 1 [lsearch -all -inline -glob $rows u_port*]] 0 0]
if {$path_report ne ""} {
  report_checks -path_delay max -to [get_pins $worst/ENA] -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $path_report
  report_checks -path_delay max -to [get_pins $nearest/ENA] -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $path_report
  puts "clock report: latest gate $worst, earliest partition gate $nearest, paths in $path_report"
}

set skew [expr {$latest - $earliest}]
set coverage [expr {100.0 * $behind / $registers}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set figures [list \
  [list "insertion (ps)" $latest $insertion_limit [expr {$latest <= $insertion_limit}]] \
  [list "skew (ps)" $skew $skew_limit [expr {$skew <= $skew_limit}]] \
  [list "registers behind a gate (%)" $coverage $coverage_least [expr {$coverage >= $coverage_least}]] \
  [list "SLVT cells (%)" $slvt_share $slvt_most [expr {$slvt_share <= $slvt_most}]]]
puts [format "clk_core registers %d, behind a gate %d; cells %d, SLVT %d; bank gates %d" \
  $registers $behind $cells $slvt $bank_gates]
puts [format "earliest register %s at %.1f ps, latest %s at %.1f ps" $earliest_pin $earliest $latest_pin $latest]
puts [format "early derated arrival to late arrival: %.1f ps" [expr {$latest - $derated_earliest}]]
foreach figure $figures {
  lassign $figure name value limit met
  puts [format "%-30s %8.1f  limit %6.1f  %s" $name $value $limit [expr {$met ? "met" : "missed"}]]
  if {!$met} {
    set failed 1
  }
}

# Stream clocks, each within its own partition
set stream_rows {}
if {[dict size $stream_arrivals] != 8} {
  puts "clock report: [dict size $stream_arrivals] stream clocks reach registers, the specification has 8"
  set failed 1
}
foreach port [lsort -dictionary [dict keys $stream_arrivals]] {
  set arrivals [dict get $stream_arrivals $port]
  set insertion [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
  set met [expr {$insertion <= $stream_insertion_limit && $spread <= $stream_skew_limit}]
  if {!$met} {
    set failed 1
  }
  lappend stream_rows [list $port [llength $arrivals] $insertion $spread $met]
  puts [format "%-10s %5d registers  insertion %6.1f ps  skew %5.1f ps  %s" $port [llength $arrivals] \
    $insertion $spread [expr {$met ? "met" : "missed"}]]
}

# Hand-off table
if {$table ne ""} {
  set file [open $table w]
  puts $file "Trunk latency"
  puts $file "============="
  puts $file ""
  puts $file "This page is written by ``scripts/clock_report.tcl`` (``make -f flow/iocb.mk"
  puts $file "-f tools/top.mk clock-report``) from the routed netlists of the top and the"
  puts $file "partition, timed flat at the slow corner (SS, 0.63 V, 100 C) with 5%"
  puts $file "derates on $extraction. Latency is the late arrival of the"
  puts $file "rising edge at the gate's clock pin, counted from the ``clk_core`` pin of"
  puts $file "the die. Each gate must be at most [format %.0f $gate_limit] ps from the root."
  if {[dict size $beside] > 0} {
    puts $file "The router's own extraction of the same layouts gives the column beside."
  }
  puts $file ""
  if {[dict size $beside] > 0} {
    set rule "[string repeat = 40]  [string repeat = 14]  [string repeat = 14]  [string repeat = 8]"
    puts $file $rule
    puts $file [format "%-40s  %-14s  %-14s  %-8s" "regional gate" "sign-off (ps)" "router (ps)" "limit"]
    puts $file $rule
    foreach row $rows {
      lassign $row name latency verdict
      puts $file [format "%-40s  %14.1f  %14.1f  %-8s" "``$name``" $latency [dict get $beside $name] $verdict]
    }
  } else {
    set rule "[string repeat = 40]  [string repeat = 12]  [string repeat = 8]"
    puts $file $rule
    puts $file [format "%-40s  %-12s  %-8s" "regional gate" "latency (ps)" "limit"]
    puts $file $rule
    foreach row $rows {
      lassign $row name latency verdict
      puts $file [format "%-40s  %12.1f  %-8s" "``$name``" $latency $verdict]
    }
  }
  puts $file $rule
  puts $file ""
  puts $file "The same run measures ``clk_core`` across both levels. Insertion is the"
  puts $file "latest register's late arrival, and skew the spread of the registers' late"
  puts $file "arrivals: the earliest is ``$earliest_pin`` at [format %.1f $earliest] ps and the"
  puts $file "latest ``$latest_pin``."
  puts $file ""
  set rule "[string repeat = 30]  [string repeat = 8]  [string repeat = 8]"
  puts $file $rule
  puts $file [format "%-30s  %-8s  %-8s" "figure" "value" "limit"]
  puts $file $rule
  foreach figure $figures {
    lassign $figure name value limit met
    puts $file [format "%-30s  %8.1f  %8.1f" $name $value $limit]
  }
  puts $file $rule
  puts $file ""
  puts $file "Each stream clock reaches only its own partition. Insertion is its latest"
  puts $file "register's late arrival and skew the spread of the late arrivals (limits"
  puts $file "[format %.0f $stream_insertion_limit] and [format %.0f $stream_skew_limit] ps):"
  puts $file ""
  set rule "[string repeat = 13]  [string repeat = 9]  [string repeat = 14]  [string repeat = 9]"
  puts $file $rule
  puts $file [format "%-13s  %-9s  %-14s  %-9s" "clock" "registers" "insertion (ps)" "skew (ps)"]
  puts $file $rule
  foreach row $stream_rows {
    lassign $row port count insertion spread met
    puts $file [format "%-13s  %9d  %14.1f  %9.1f" "``$port``" $count $insertion $spread]
  }
  puts $file $rule
  close $file
}

if {[optional FIGURES_ONLY] eq "1"} {
  puts "clock report: figures written, not judged"
  exit 0
}
if {$failed} {
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: PASS"
