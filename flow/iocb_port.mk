# iocb_port layout settings

export DESIGN = iocb_port
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = build/iocb_port
export NETLIST = build/iocb_port/synth/synth.v
export SDC_FUNC = constraints/iocb_port.func.sdc
export SDC_SHIFT = constraints/iocb_port.shift.sdc
export THREADS = 6

# Libraries, slow corner for the flow
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
corner_libs = $(foreach vt,LVT RVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export LIB_FILES = $(call corner_libs,SS)
# Registers and clock gates stay LVT in repair too, and the gates keep the
# size that their wrapper gives them.
export DONT_USE_CELLS = *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DHL* DLL* SDFL* ICG* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL \
  DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL

# Floorplan
# Release 1.3 placed 3,663 um2 of cells, taps, port buffers and repair
# included. At 59% that takes about 6,210 um2 of core. Its shape sets the
# die's, since the top is eight partitions wide and one partition and the
# SRAM band high: 1,456 sites by 292 rows (78.624 x 78.84 um) give 59.1% and
# a top of 5.00:1.
export CORE_WIDTH = 78.624
export CORE_HEIGHT = 78.84
export CORE_MARGIN = 1.08
export UTILIZATION_TARGET = 58
export UTILIZATION_TOLERANCE = 3
export SOUTH_PINS = strm_* clk_strm
export NORTH_PINS = ram_* line_* done_* cfg_* clk_core rst_core_n rst_strm_n scan_* test_mode
export CENTRED_PINS = clk_strm
export EAST_END_PINS = clk_core
export CLOCK_PIN_INSET = 3.08
export PIN_LAYER = M5
# The signal pins keep release 1.3's abstract (flow/port_pins.py wrote the
# file from it), so the top's stream pins stay where they are.
export PIN_PLACEMENT = flow/iocb_port_pins.place
$(RESULTS_DIR)/1_floorplan.odb: $(PIN_PLACEMENT)

# Keep-outs
# Bands along the two pin edges hold the port buffers and the flops that
# face the ports, and are kept at half density to leave room for the wires
# into about 440 north pins.
export EDGE_KEEPOUT_DEPTH = 2.16
export EDGE_KEEPOUT_DENSITY = 50
export EDGE_KEEPOUT_ALLOWANCE = 10

# Taps
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# Power grid
# With M5 straps every 2.976 um the placed design (6.3 mW at the slow corner
# and an activity of 0.1) drops about 0.5%, half of the partition's share.
export PDN_STRAP_LAYER = M5
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_SPACING = 0.072
export PDN_STRAP_PITCH = 2.976
export PDN_STRAP_OFFSET = 1.5

# Scan
# Chains 0 to 2 shift on clk_core and chain 3 on clk_strm. A chain never ends
# on a synchronizer's first stage.
export SCAN_CHAINS = clk_core:0 clk_core:1 clk_core:2 clk_strm:3
export SCAN_SYNC_FIRST_STAGE = *stage1_q*
export SCAN_ENABLE_FANOUT = 24
export SCAN_BUFFER = BUFx4_ASAP7_75t_R

# Placement
export PLACE_DENSITY = 0.64
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
export MAX_SUPPLY_LAYER = M5
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# Spare cells
# Groups for metal-only fixes go where fixes are likely: the FIFO's read
# side, the beat merge and the line queue. Every cell of those regions has a
# group within 20 um after global placement, which leaves room for the
# detailed placer's moves under the 25 um that the fixes assume. The kit has
# no 2:1 mux, so AO22 with one of the inverters serves as one.
export SPARE_REGIONS = fifo_read:fanin:u_fifo.read_ fifo_read:fanin:u_fifo.u_write_sync. \
  fifo_read:fanout:u_fifo.entry_q merge:fanin:u_merge. queue:fanin:u_queue.
export SPARE_CELLS = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  XOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
export SPARE_FLOP = DFFHQNx1_ASAP7_75t_L
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_RADIUS = 20

# Clock trees
# From here on every stage times and repairs at the slow and the fast corner.
# Clock wires are estimated as M5 (19 ohm/um) in place of the platform's
# 51 ohm/um, since the trunks run on M4 and M5. The partition keeps its own
# skew to 40 ps of the 100 ps allowed across the die. Hold is repaired to
# 10 ps, which covers the 4 to 6 ps by which flat timing reads worse. The
# tree builder's root buffer on clk_core is taken out after the tree is
# built, so the pin drives the regional gate and the ungated branch itself.
export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
export CLOCK_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 60
export HOLD_MARGIN = 10

# Routing
# With a quarter of each layer held back, the first global route after the
# tree used 29% of the tracks with no overflow.
export ROUTE_LAYER_ADJUSTMENT = 0.25

# Fill and GDS
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Views for the top, one timing view a corner, from the routed partition
export VIEW_STAGE = 11_final
export VIEW_CORNERS = ss tt ff
export LIB_FILES_ss = $(call corner_libs,SS)
export LIB_FILES_tt = $(call corner_libs,TT)
export LIB_FILES_ff = $(call corner_libs,FF)
