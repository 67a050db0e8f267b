# Top-level layout settings, by stage

# Design
set design iocb
set partition_cell iocb_port
set sram_cell fakeram7_64x256
set site asap7sc7p5t
set thread_count 6

# Cells kept out of repair: the kit's weakest sizes and the delay cells,
# scan and clock gate cells, DFFHQx4, which has no scan twin, and the RVT and
# SLVT flops, so that the spare flops stay LVT like every register
set dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFFHQx4_*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL}

# Floorplan (um)
set core_margin 1.08
set south_strip 4.32
set plain_channel 4.32
set row_end 0.216
set chi_column_least 25.0
set partition_to_sram 4.32
set above_sram 2.16

# Macro placement (um)
set sram_pin_channel 25.92

# Pin placement
set pin_layers {M5 M7}
set north_pin_step 0.384

# Taps and keep-outs (um)
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_keepout_x 2.16
set macro_keepout_y 1.08

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid (um)
set rail_width 0.018
set m5_strap {0.12 0.072 5.4}
set m6_strap {0.288 0.096 10.8}
set m7_strap {0.544 0.288 21.6}
set m8_strap {1.6 1.0 21.6}
set m8_sram_strap {1.6 1.0 10.8}
set m9_strap {1.6 1.0 21.6}

# Early drop estimate
# Until the SoC's bump map is known, we take a 16 um pad on every second
# regular M9 strap of a net, in rows 43.2 um apart, VDD and VSS staggered.
set bump_pad 16.0
set bump_row_pitch 43.2
set supply_volts 0.63
set sram_mw 3.0
set partition_power_report $repo/build/iocb_port/reports/power.txt

# Scan
# Chains 32 to 38 shift on clk_core and 39 on pclk. A chain never ends on a
# synchronizer's first stage.
set scan_chains {clk_core:32 clk_core:33 clk_core:34 clk_core:35 clk_core:36 clk_core:37 clk_core:38 pclk:39}
set scan_sync_first_stage *stage1_q*
set scan_enable_fanout 24
set scan_buffer BUFx4_ASAP7_75t_R

# Placement
# The band centre gates start this far east of the clk_core pin (um).
set root_clearance 3.0
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.60

# Spare cells
# Groups for metal-only fixes stand by the commit scheduler's pick and
# conflict logic, the tracker, the CHI request and data builders, the APB
# register file and the line store's control (its registers and the cones
# into each SRAM's enable and address). Each cell of those regions has a
# group within the radius (um) after global placement.
set spare_regions {
  sched:fanin:u_commit.u_sched.
  tracker:fanin:u_commit.u_tracker.
  chi:fanin:u_commit.u_chi_link.
  chi:fanin:u_commit.u_read_path.
  regs:fanin:u_apb_regs.
  store:fanin:u_line_store.read_pending_q
  store:fanin:u_line_store.last_tag_q
  store:fanin:u_line_store.collect_q
  store:fanin:u_ram:ce_in|we_in|addr_in*
}
set spare_cells {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set spare_flop DFFHQNx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_R
set spare_radius 20

# Clock trunk
# The trunk's nets keep to M6 and M7 at the least width, with four times
# the least spacing. Against double spacing that took 13 to 20 ps off the
# outer pairs' pins once routed. The buffers are SLVT, which takes
# about a fifth off each stage. A half's repeater stands this far (um)
# outward of the inner pair's channel.
set line_store_gate u_gate_ctrl.u_gate_store.u_icg
set scheduler_gate u_gate_ctrl.u_gate_sched.u_icg
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
set trunk_layers M6-M7
set trunk_wire_spacing {M6:M7 0.128}
set trunk_repeater_offset 2.0
set branch_layers M5-M7
set stream_clock_buffer BUFx4_ASAP7_75t_L

# Region trees and balance
# Clock wires are estimated as M6, since the trunk and the upper levels of
# the region trees run on M6 and M7.
# The partition's timing view puts its clk_core registers 196 to 236 ps
# after its pin at SS, so the top's leaves aim at the mean arrival at the
# partitions' pins plus 210 ps, a little ahead of the middle. Most paths
# across the boundary run from the partition into the top (its line offers
# and row writes), and a top that captures them early needs fewer hold
# buffers. The SRAM clocks lead the registers that drive them by 80 ps, the
# SRAM's 50 ps of hold and the derates of the 200 ps or so of tree that they
# do not share at FF. With an aim of 239 ps and a lead of 60 ps the top
# needed 2,368 hold buffers, 331 of them at SRAM inputs, and with 210 and
# 80 ps 1,448, none there. A delay buffer with no wire to drive adds about
# one step (ps).
set clock_wire_layer M6
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30
set cts_max_slew 60
set partition_clock_latency 210
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 20.0
set sram_clock_lead 80
# A bank gate drives up to this many pins with no tree behind it. The line
# store's 16-bit slices spread over about 45 by 30 um and 100 to 150 um of
# wire, which one ICGx2 drove at up to 164 ps of slew at TT (sign-off's
# limit is 60 ps), so each slice gate drives one buffer at its flops' centre.
set bank_tree_least 24
set slice_clock_buffer BUFx12_ASAP7_75t_L
set row_clock_buffer BUFx12_ASAP7_75t_L
set hold_margin 10
# The constraints' hold uncertainty, and what the routed ECO adds to it at
# the partitions' clock pins for sign-off's own extraction of the trunk
set hold_uncertainty 8
set partition_hold_allowance 10

# Routing
# The top routes signals on M2 to M7 and over the partitions on M6 and M7
# only. The partition's quarter of each layer held back left 27,000 tracks
# over capacity in the SRAM band, and 15% still 16,000, while 5% leaves
# about 190 gcell edges one track over at u_ram4's pin edge, where the
# detailed router has the pins' own layers to spare.
set partition_layers {M1 M2 M3 M4 M5}
set route_layer_adjustment 0.05
set route_time_limit 1500

# Slew repair on the routed wires: the kit's limit (ps), the share of it kept
# in hand (%), the buffer for drivers that have no stronger size, and the
# most rounds of edits and routing. The router's extraction prices most nets
# quickly, and sign-off read 351 ps on a pin that it had put under 288 ps, so
# a fifth is kept in hand. Each round's rerouting leaves a few new nets over,
# and three rounds left two pins at 325 and 350 ps in sign-off; five left
# none.
set eco_slew_limit 320
set eco_slew_margin 20
set eco_buffer BUFx6f_ASAP7_75t_R
set eco_rounds 5
# Register clock pins are held to 55 ps of slew at SS on the router's
# extraction. Sign-off's limit is 60 ps, and the 17 pins that it once read
# over it, at 78 to 89 ps, were all over 75 ps here.
set eco_clock_slew_limit 55
set eco_clock_buffer BUFx12_ASAP7_75t_L

# Fill and GDS
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
