# Timing at the slow corner with ideal clocks and placement parasitics

source flow/load.tcl
load_stage 7_detail_place $::env(TIMING_SDC)
estimate_parasitics -placement

set report $::env(RESULTS_DIR)/reports/timing_$::env(TIMING_MODE).txt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report

# Late paths by clock, then between registers alone
foreach clock [get_clocks *] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -group_path_count 10 -format end >> $report
  report_checks -path_delay max -from [all_registers -clock $name] \
    -to [all_registers -data_pins] -group_path_count 5 -format end >> $report
  report_checks -path_delay max -path_group $name -fields {fanout} >> $report
  report_checks -path_delay max -from [all_registers -clock $name] \
    -to [all_registers -data_pins] -fields {fanout} >> $report
}
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
check_setup -verbose >> $report

# Power and static drop, with the default activity, fed along the M5 straps
if {$::env(TIMING_MODE) eq "func"} {
  report_power > $::env(RESULTS_DIR)/reports/power.txt
  set_pdnsim_net_voltage -net VDD -voltage 0.63
  set_pdnsim_net_voltage -net VSS -voltage 0
  analyze_power_grid -net VDD -source_type STRAPS
  analyze_power_grid -net VSS -source_type STRAPS
}
