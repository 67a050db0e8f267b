# Placed top at the slow corner: timing, utilization per level, congestion
source [file join [file dirname [info script]] platform.tcl]
load_stage 7_detail_place
set reports $build/reports
file mkdir $reports

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock \
  -fields {fanout capacitance slew} > $reports/setup_ss.rpt
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end > $reports/setup_ends_ss.rpt
report_checks -path_delay min -group_path_count 10 > $reports/hold_ss.rpt
set timing [open $reports/summary.rpt w]
puts $timing "setup WNS (ps): [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $timing "setup TNS (ps): [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $timing "hold WNS (ps):  [sta::format_time [sta::worst_slack_cmd min] 1]"

# Utilization per level
# The top's area is the die less the partitions. Taps and end caps count
# as cells, as they do in the placement check.
set block [ord::get_db_block]
set die_area [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] * [ord::dbu_to_microns [[$block getDieArea] dy]]}]
set partition_area 0.0
set sram_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq $partition_cell} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set top_area [expr {$die_area - $partition_area}]
puts $timing [format "die: %.1f um2, partitions: %.1f um2, top: %.1f um2" $die_area $partition_area $top_area]
puts $timing [format "top cells: %d, %.1f um2, SRAMs: %.1f um2" $cell_count $cell_area $sram_area]
puts $timing [format "top utilization: %.1f%%" [expr {100 * ($cell_area + $sram_area) / $top_area}]]
close $timing

# Congestion estimate
check_routability -allow_congestion -report_file $reports/congestion.rpt

# Early static drop
# Each partition draws the total of its own run's power report, each SRAM
# its 3 mW, and the top's cells what the timer gives at its default activity.
set partition_w 0.0
if {[file exists $partition_power_report]} {
  set report [open $partition_power_report]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $report] -> partition_w
  close $report
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_cell} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_w
  } elseif {$master eq $sram_cell} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
  }
}

# Bumps on the regular M9 straps, one source file a net
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set stagger 0
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set straps [lsort -real -unique $straps]
  set first [lindex $straps 0]
  set pitch [lindex $m9_strap 2]
  set sources [open $reports/bumps_$net.txt w]
  foreach x $straps {
    set column [expr {round(($x - $first) / $pitch)}]
    if {abs($x - $first - $column * $pitch) > 0.01} { continue }
    if {($column + $stagger) % 2 == 0} {
      for {set y [expr {$bump_row_pitch / 2 + $stagger * $bump_row_pitch / 2}]} {$y < $die_top} {set y [expr {$y + $bump_row_pitch}]} {
        puts $sources "$x, $y, $bump_pad, $volts"
      }
    }
  }
  close $sources
  set stagger 1
  analyze_power_grid -net $net -vsrc $reports/bumps_$net.txt -voltage_file $reports/drop_$net.csv
}

puts [read [open $reports/summary.rpt]]
