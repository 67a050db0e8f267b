# iocb layout settings: the stages read flow/iocb/settings.tcl, these name the inputs

export DESIGN = iocb
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = build/iocb
export NETLIST = build/iocb/synth/synth.v
export SDC_FUNC = constraints/iocb.func.sdc
export SDC_SHIFT = constraints/iocb.shift.sdc
export THREADS = 8

# The partition's abstract and slow-corner timing view
export IOCB_PORT_VIEWS = build/iocb_port/views
export IOCB_BUILD = $(CURDIR)/build/iocb

# Floorplan targets that scripts/check_floorplan.py holds the placed top to.
# The top's utilization is its own cells and SRAMs over the core less the
# partitions, and its own chains are 32 to 39.
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export HARDENED_BLOCKS = iocb_port
export UTILIZATION_TARGET = 52
export UTILIZATION_TOLERANCE = 3
export SOUTH_PINS = strm* clk_strm* chi_*
export NORTH_PINS = apb_* pclk presetn clk_core rst_core_n rst_strm* scan_* test_mode
export CENTRED_PINS = clk_core
export MAX_ROUTING_LAYER = M7
export MAX_SUPPLY_LAYER = M9
export SCAN_CHAINS = clk_core:32 clk_core:33 clk_core:34 clk_core:35 clk_core:36 clk_core:37 \
  clk_core:38 pclk:39
export SCAN_SYNC_FIRST_STAGE = *stage1_q*
