# Tool command lines of the top level's stages. Include after flow/iocb.mk.

GATESYN := gatesyn
LAYPNR := laypnr -threads $(THREADS) -no_init -no_splash -exit
IOCB_PORT_GDS ?= build/iocb_port/11_final.gds
TOP_STAGES := 1_floorplan 2_macro_place 3_pin_place 4_tapcell 5_power_grid \
  6_global_place 7_detail_place 9_clock_tree 10_global_route 11_route 11_1_eco 11_2_clean 12_final

# Synthesis with the partition as a black box
# Its slow view gives the partition's pin timing when it exists; CI
# synthesizes the top before any partition view is built.
# The RTL's defines (the revision) come from design.json.
TOP_DEFINES := $(shell python3 -c 'import json; \
  print(" ".join(k + "=" + v for k, v in json.load(open("design.json")).get("defines", {}).items()))')
$(NETLIST): tools/synth.tcl $(SDC_FUNC) $(wildcard rtl/*.sv) design.json
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top $(DESIGN) -out $(@D) -sdc $(SDC_FUNC) \
	  -blackbox iocb_port -defines "$(TOP_DEFINES)" -threads $(THREADS) \
	  -lib "$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(wildcard $(IOCB_PORT_VIEWS)/iocb_port_ss.lib)" \
	  > $(@D)/synth.log 2>&1

# Stages, each a session that starts from the one before
define top_stage
$(RESULTS_DIR)/$(1).odb: $(2) flow/iocb/$(1).tcl flow/iocb/settings.tcl flow/iocb/platform.tcl flow/spares.tcl \
  flow/spares_add.tcl flow/unloaded.tcl
	mkdir -p $(RESULTS_DIR)/logs
	$(LAYPNR) -log $(RESULTS_DIR)/logs/$(1).log flow/iocb/$(1).tcl
endef
$(eval $(call top_stage,1_floorplan,$(NETLIST) $(IOCB_PORT_VIEWS)/iocb_port.lef flow/iocb_pins.order))
$(eval $(call top_stage,2_macro_place,$(RESULTS_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_pin_place,$(RESULTS_DIR)/2_macro_place.odb))
$(eval $(call top_stage,4_tapcell,$(RESULTS_DIR)/3_pin_place.odb))
$(eval $(call top_stage,5_power_grid,$(RESULTS_DIR)/4_tapcell.odb))
$(eval $(call top_stage,6_global_place,$(RESULTS_DIR)/5_power_grid.odb))
$(eval $(call top_stage,7_detail_place,$(RESULTS_DIR)/6_global_place.odb))
$(eval $(call top_stage,9_clock_tree,$(RESULTS_DIR)/7_detail_place.odb))
$(eval $(call top_stage,10_global_route,$(RESULTS_DIR)/9_clock_tree.odb))
$(eval $(call top_stage,11_route,$(RESULTS_DIR)/10_global_route.odb))
$(eval $(call top_stage,11_1_eco,$(RESULTS_DIR)/11_route.odb))
$(eval $(call top_stage,11_2_clean,$(RESULTS_DIR)/11_1_eco.odb))
$(eval $(call top_stage,12_final,$(RESULTS_DIR)/11_2_clean.odb $(IOCB_PORT_GDS)))

# Hand-off views of the routed top, one session a corner, each corner's
# view through the partition's view of that corner. The slow session also
# writes the abstract.
TOP_VIEWS = $(RESULTS_DIR)/views
define top_view
$(TOP_VIEWS)/$(DESIGN)_$(1).lib $(2) &: $(RESULTS_DIR)/12_final.odb flow/iocb/13_views.tcl \
  flow/iocb/settings.tcl flow/iocb/platform.tcl $(SDC_FUNC) $(IOCB_PORT_VIEWS)/iocb_port_$(1).lib
	mkdir -p $(RESULTS_DIR)/logs
	VIEW_CORNER=$(1) $(LAYPNR) -log $(RESULTS_DIR)/logs/13_views_$(1).log flow/iocb/13_views.tcl
endef
$(eval $(call top_view,ss,$(TOP_VIEWS)/$(DESIGN).lef))
$(eval $(call top_view,tt))
$(eval $(call top_view,ff))

.PHONY: synth layout timing clock route views
synth: $(NETLIST)
layout: $(RESULTS_DIR)/7_detail_place.odb
clock: $(RESULTS_DIR)/9_clock_tree.odb
route: $(RESULTS_DIR)/12_final.odb
views: $(addprefix $(TOP_VIEWS)/$(DESIGN),.lef _ss.lib _tt.lib _ff.lib)

timing: $(RESULTS_DIR)/7_detail_place.odb
	$(LAYPNR) -log $(RESULTS_DIR)/logs/8_report.log flow/iocb/8_report.tcl

# clk_core across both levels, flat, from each level's routed netlist: first
# on the router's parasitics for the gate latencies alone, then on sign-off's,
# which are judged and written to the trunk latency table with the router's
# beside them
TOP_SIGNOFF_SPEF ?= build/signoff/iocb/parasitics/SS.spef
PARTITION_SIGNOFF_SPEF ?= build/signoff/iocb_port/parasitics/SS.spef
CLOCK_REPORT := TOP_NETLIST=$(RESULTS_DIR)/12_final.v PARTITION_NETLIST=build/iocb_port/11_final.v \
  TOP_SDC=$(SDC_FUNC)
.PHONY: clock-report
clock-report: $(RESULTS_DIR)/12_final.odb
	$(CLOCK_REPORT) TOP_SPEF=$(RESULTS_DIR)/12_final.spef PARTITION_SPEF=build/iocb_port/11_final.spef \
	  FIGURES_ONLY=1 GATE_LATENCY_OUT=$(RESULTS_DIR)/reports/gate_latency_router.txt \
	  $(LAYPNR) -log $(RESULTS_DIR)/logs/clock_report_router.log scripts/clock_report.tcl
	$(CLOCK_REPORT) TOP_SPEF=$(TOP_SIGNOFF_SPEF) PARTITION_SPEF=$(PARTITION_SIGNOFF_SPEF) \
	  EXTRACTION="sign-off's parasitics" GATE_LATENCY_BESIDE=$(RESULTS_DIR)/reports/gate_latency_router.txt \
	  GATE_PATH_REPORT=$(RESULTS_DIR)/reports/gate_paths.txt LATENCY_TABLE=doc/trunk_latency.rst \
	  $(LAYPNR) -log $(RESULTS_DIR)/logs/clock_report.log scripts/clock_report.tcl

# Both levels flat, each mode and corner in a session of its own, then the
# table of the four. The partition's parasitics serve both corners, since
# the kit has one set of extraction rules. The inputs are taken as they
# stand, and no stage is rebuilt first.
FLAT_TOP_NETLIST ?= $(RESULTS_DIR)/12_final.v
FLAT_TOP_SPEF ?= $(RESULTS_DIR)/12_final.spef
FLAT_PARTITION_NETLIST ?= build/iocb_port/11_final.v
FLAT_PARTITION_SPEF ?= build/iocb_port/11_final.spef
FLAT_TIMING_DIR ?= build/flat_timing
FLAT_TIMING_TABLE ?= $(RESULTS_DIR)/reports/flat_timing.rst
FLAT_TIMING_THREADS ?= 3
FLAT_TIMING := TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) FLAT_TIMING_TABLE=$(FLAT_TIMING_TABLE) \
  laypnr -threads $(FLAT_TIMING_THREADS) -no_init -no_splash -exit
.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_TIMING_DIR)
	rm -f $(FLAT_TIMING_DIR)/*.result
	for mode in func shift; do \
	  for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner $(FLAT_TIMING) -log $(FLAT_TIMING_DIR)/$$mode.$$corner.log \
	      scripts/flat_timing.tcl || exit 1; \
	  done; \
	done
	$(FLAT_TIMING) -log $(FLAT_TIMING_DIR)/table.log scripts/flat_timing.tcl

# Port arcs of each level's timing views against flat timing of the same
# paths, each level and corner in a session of its own, then their table.
# A flat session reads the paths of the view sessions of its corner.
VIEW_ARCS_DIR ?= build/view_arcs
VIEW_ARCS_THREADS ?= 2
VIEW_ARCS := TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  PARTITION_VIEWS=$(IOCB_PORT_VIEWS) TOP_VIEWS=$(TOP_VIEWS) VIEW_ARCS_DIR=$(VIEW_ARCS_DIR) \
  laypnr -threads $(VIEW_ARCS_THREADS) -no_init -no_splash -exit
.PHONY: view-arcs
view-arcs:
	mkdir -p $(VIEW_ARCS_DIR)
	rm -f $(VIEW_ARCS_DIR)/*.result
	for corner in SS FF; do \
	  for session in partition top flat; do \
	    SESSION=$$session CORNER=$$corner $(VIEW_ARCS) -log $(VIEW_ARCS_DIR)/$$session.$$corner.log \
	      scripts/view_arcs.tcl || exit 1; \
	  done; \
	done
	$(VIEW_ARCS) -log $(VIEW_ARCS_DIR)/table.log scripts/view_arcs.tcl

# Leakage of each routed level at one corner, in total and by threshold, with
# a table an instance for scripts/power_table.py. Pin duties come from each
# level's sign-off activity.
LEAKAGE_CORNER ?= SS
LEAKAGE_DIR ?= build/leakage
LEAKAGE_VIEW = $(IOCB_PORT_VIEWS)/iocb_port_$(shell echo $(LEAKAGE_CORNER) | tr A-Z a-z).lib
LEAKAGE := laypnr -threads 4 -no_init -no_splash -exit
.PHONY: leakage
leakage:
	mkdir -p $(LEAKAGE_DIR)
	LEAKAGE_DB=build/iocb_port/11_final.odb LEAKAGE_CORNER=$(LEAKAGE_CORNER) \
	  LEAKAGE_ACTIVITY=build/signoff/iocb_port/activity/activity.tcl \
	  LEAKAGE_OUT=$(LEAKAGE_DIR)/iocb_port_$(LEAKAGE_CORNER).tsv \
	  $(LEAKAGE) -log $(LEAKAGE_DIR)/iocb_port_$(LEAKAGE_CORNER).log scripts/leakage_ss.tcl
	LEAKAGE_DB=$(RESULTS_DIR)/12_final.odb LEAKAGE_CORNER=$(LEAKAGE_CORNER) \
	  LEAKAGE_PARTITION_LIB=$(LEAKAGE_VIEW) \
	  LEAKAGE_ACTIVITY=build/signoff/iocb/activity/activity.tcl \
	  LEAKAGE_OUT=$(LEAKAGE_DIR)/iocb_$(LEAKAGE_CORNER).tsv \
	  $(LEAKAGE) -log $(LEAKAGE_DIR)/iocb_$(LEAKAGE_CORNER).log scripts/leakage_ss.tcl
