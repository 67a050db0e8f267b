# iocb_port, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * 1111}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_strm
create_clock -name clk_strm -period 1667 [get_ports clk_strm]
set_clock_uncertainty -setup [expr {0.03 * 1667}] [get_clocks clk_strm]
set_clock_uncertainty -hold 8 [get_clocks clk_strm]

# Test inputs
# Scan shift is off and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set stream_clock [at_mean_arrival clk_strm]

# Inputs driven from the die's pins
# The top buffers stream inputs and scan inputs once at the die edge and
# has no clock tree of its own before our clock pins, so such data may
# change as soon as the clock reaches our pin. Their hold therefore counts
# from the pin: the minimum delay takes back the mean register latency,
# and 20 ps more for the top's clock buffer ahead of the pin. A layout stage
# with both corners loaded takes the fast corner's latency, where hold binds,
# since the slow one's would ask for more delay than the slow corner's setup
# leaves. Synthesis has no tree and no scenes.
proc pin_hold_delay {clock} {
  set latencies {0.0}
  if {[info commands sta::scenes] ne ""} {
    set latencies {}
    foreach scene [sta::scenes] {
      if {![catch {$scene name} name]} {
        set scene $name
      }
      lappend latencies [mean_clock_arrival $clock $scene]
    }
  }
  expr {-[tcl::mathfunc::min {*}$latencies] - 20}
}

set core_pin_hold [pin_hold_delay clk_core]
set stream_pin_hold [pin_hold_delay clk_strm]

# AXI stream port
# The top's port buffers and the strip between the die edge and the
# partition take 50 ps of the stream budgets (750 ps in, 670 ps out).
set stream_inputs [get_ports strm_* -filter "direction == input"]
set stream_outputs [get_ports strm_* -filter "direction == output"]
set_input_delay {*}$stream_clock -max 800 $stream_inputs
set_input_delay {*}$stream_clock -min $stream_pin_hold $stream_inputs
set_output_delay {*}$stream_clock -max 720 $stream_outputs
set_output_delay {*}$stream_clock -min 0 $stream_outputs

# Core side ports
# Each of these ports is a flop at both ends, and the top keeps the whole
# cycle for its wire. We leave 200 ps inside the partition at either end:
# 1111 - 33 (uncertainty) - 200 = 878 ps outside, of which the far end's own
# 200 ps leaves the top about 680 ps of wire and buffers.
set core_inputs [get_ports {ram_wr_ack line_pop done_* cfg_*}]
set core_outputs [get_ports {ram_wr_* line_head_* line_next_*} -filter "direction == output"]
set_input_delay {*}$core_clock -max 878 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 878 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Scan ports
# The chains are idle in this mode. A scan input's hold counts from the pin
# (above), so its first flop needs about 190 ps of hold delay at FF, which
# is some 480 ps at SS: with half the period outside, hold repair at 1.3's
# first flops ran into the setup check of the same path. Scan inputs
# therefore take 40% of the period outside, as the shift mode gives the
# top's scan wiring; scan outputs keep half.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_clock -max 444 $core_scan_inputs
set_input_delay {*}$core_clock -min $core_pin_hold $core_scan_inputs
set_output_delay {*}$core_clock -max 555 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$stream_clock -max 833 [get_ports {scan_in[3]}]
set_input_delay {*}$stream_clock -min $stream_pin_hold [get_ports {scan_in[3]}]
set_output_delay {*}$stream_clock -max 833 [get_ports {scan_out[3]}]
set_output_delay {*}$stream_clock -min 0 [get_ports {scan_out[3]}]

# Raw resets
# Both resets are asserted at any time and reach only the clear pins of
# their synchronizers. We bound the wire to one core period and drop the
# removal check, which the synchronizer makes safe.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_strm_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_strm_n}]

# Clock-domain crossings
# The two clocks are asynchronous. Gray pointers, the B release count, the
# clear handshake and cfg_valid cross through synchronizers, and FIFO words
# are read only behind the synchronized write pointer. We keep every crossing
# within one core period, so that a Gray code never shows two steps at once,
# and drop the hold check, which has no meaning between unrelated edges.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_strm] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_strm]
set_false_path -hold -from [get_clocks clk_strm] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_strm]
