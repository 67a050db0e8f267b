# Tool invocations for synthesis and layout.
# Include after the level's layout settings (flow/$(DESIGN).mk).

THREADS ?= 6
GATESYN := gatesyn
LAYPNR := laypnr -threads $(THREADS) -no_init -no_splash -exit

# Synthesis
# Each level reads every RTL file. The top takes the partition as a black
# box, and the SRAM and the partition from their Liberty views.
SYNTH_BLACKBOX_iocb := iocb_port
SYNTH_LIBS_iocb := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(wildcard build/iocb_port/views/iocb_port_ss.lib)

build/%/synth/synth.v: tools/synth.tcl constraints/%.func.sdc $(wildcard rtl/*.sv)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top $* -out $(@D) -sdc constraints/$*.func.sdc \
	  -blackbox "$(SYNTH_BLACKBOX_$*)" -lib "$(SYNTH_LIBS_$*)" -threads $(THREADS) \
	  > $(@D)/synth.log 2>&1

# Layout stages of $(DESIGN), each a session that starts from the stage before
define layout_stage
$(RESULTS_DIR)/$(1).odb: $(3) flow/$(2).tcl flow/load.tcl flow/$(DESIGN).mk flow/spares.tcl \
  flow/spares_add.tcl flow/unloaded.tcl
	mkdir -p $(RESULTS_DIR)/logs
	$(LAYPNR) -log $(RESULTS_DIR)/logs/$(1).log flow/$(2).tcl
endef
$(eval $(call layout_stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call layout_stage,2_tapcell,tapcell,$(RESULTS_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,pdn,$(RESULTS_DIR)/2_tapcell.odb))
$(eval $(call layout_stage,4_scan_swap,scan_swap,$(RESULTS_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_global_place,global_place,$(RESULTS_DIR)/4_scan_swap.odb))
$(eval $(call layout_stage,6_scan_stitch,scan_stitch,$(RESULTS_DIR)/5_global_place.odb))
$(eval $(call layout_stage,7_detail_place,detail_place,$(RESULTS_DIR)/6_scan_stitch.odb))
$(eval $(call layout_stage,8_cts,cts,$(RESULTS_DIR)/7_detail_place.odb))
$(eval $(call layout_stage,10_route,route,$(RESULTS_DIR)/8_cts.odb))
$(eval $(call layout_stage,11_final,finish,$(RESULTS_DIR)/10_route.odb))

.PHONY: synth layout timing views route
synth: $(NETLIST)
layout: $(RESULTS_DIR)/7_detail_place.odb
route: $(RESULTS_DIR)/11_final.odb

# Timing at the slow corner, one session a mode
timing: $(RESULTS_DIR)/7_detail_place.odb
	TIMING_MODE=func TIMING_SDC=$(SDC_FUNC) \
	  $(LAYPNR) -log $(RESULTS_DIR)/logs/timing_func.log flow/report_timing.tcl
	TIMING_MODE=shift TIMING_SDC=$(SDC_SHIFT) \
	  $(LAYPNR) -log $(RESULTS_DIR)/logs/timing_shift.log flow/report_timing.tcl

# Abstract and timing views, one session a corner
views: $(RESULTS_DIR)/$(VIEW_STAGE).odb
	mkdir -p $(RESULTS_DIR)/logs
	$(foreach corner,$(VIEW_CORNERS), \
	  VIEW_CORNER=$(corner) LIB_FILES="$(LIB_FILES_$(corner))" \
	  $(LAYPNR) -log $(RESULTS_DIR)/logs/views_$(corner).log flow/views.tcl &&) true

# Gate of the CI flow after detailed placement. A constraint that matches
# nothing is only a warning in the tools, so the logs of the stages that read
# the constraints are searched for it as well.
ci-gate: $(RESULTS_DIR)/7_detail_place.odb
	$(LAYPNR) -log $(RESULTS_DIR)/logs/ci_gate.log flow/ci_gate.tcl
	! grep -h -E "STA-[0-9]+.*(not found|matches no|no match)" \
	  $(RESULTS_DIR)/logs/*.log

# Equivalence of the last CI stage with the RTL
include tools/eqcheck.mk
