# iocb, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * 1111}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Stream clocks
foreach stream {0 1 2 3 4 5 6 7} {
  create_clock -name clk_strm$stream -period 1667 [get_ports clk_strm$stream]
  set_clock_uncertainty -setup [expr {0.03 * 1667}] [get_clocks clk_strm$stream]
  set_clock_uncertainty -hold 8 [get_clocks clk_strm$stream]
}

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test inputs
# Scan shift is off and every regional gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports chi_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# AXI stream ports
foreach stream {0 1 2 3 4 5 6 7} {
  set stream_clock [at_mean_arrival clk_strm$stream]
  set inputs [get_ports strm${stream}_* -filter "direction == input"]
  set outputs [get_ports strm${stream}_* -filter "direction == output"]
  set_input_delay {*}$stream_clock -max 750 $inputs
  set_input_delay {*}$stream_clock -min 0 $inputs
  set_output_delay {*}$stream_clock -max 670 $outputs
  set_output_delay {*}$stream_clock -min 0 $outputs
}

# CHI port
set chi_inputs [get_ports chi_* -filter "direction == input"]
set chi_outputs [get_ports chi_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 555 $chi_inputs
set_input_delay {*}$core_clock -min 0 $chi_inputs
set_output_delay {*}$core_clock -max 555 $chi_outputs
set_output_delay {*}$core_clock -min 0 $chi_outputs

# APB port
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports
# Chains 4p to 4p+2 shift on clk_core and 4p+3 on clk_strmp, chains 32 to 38
# on clk_core and 39 on pclk. The chains are idle in this mode and nothing
# outside samples them, so their ports take a tenth of the period and leave
# the rest to the wire from each partition's north edge to the die's.
set core_chains {32 33 34 35 36 37 38}
foreach stream {0 1 2 3 4 5 6 7} {
  set first [expr {4 * $stream}]
  lappend core_chains $first [expr {$first + 1}] [expr {$first + 2}]
  set chain [expr {$first + 3}]
  set stream_clock [at_mean_arrival clk_strm$stream]
  set_input_delay {*}$stream_clock -max 167 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$stream_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$stream_clock -max 167 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$stream_clock -min 0 [get_ports "scan_out\[$chain\]"]
}
foreach chain $core_chains {
  set_input_delay {*}$core_clock -max 111 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_clock -max 111 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_clock -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$apb_clock -max 1000 [get_ports {scan_in[39]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb_clock -max 1000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[39]}]

# Raw resets
# Resets are asserted at any time and reach only the clear pins of their
# synchronizers. We bound the wire to one core period and drop the removal
# check, which the synchronizer makes safe.
set raw_resets [get_ports {rst_core_n rst_strm*_n presetn}]
set_max_delay 1111 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# Configuration crossing
# The register file copies to the core by request and acknowledge, and the
# words are read only behind the synchronized request. STATUS bits go back
# through synchronizers. We keep each crossing within one core period and drop
# the hold check, which has no meaning between unrelated edges.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# On-chip variation
# The SRAM has a typical view only and takes twice the derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
