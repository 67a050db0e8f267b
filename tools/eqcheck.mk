# Equivalence of a level's last CI stage with its RTL
# Included by tools/tools.mk.

EQCHECK := eqcheck
EQCHECK_STAGE := 7_detail_place
EQCHECK_DIR := build/equivalence/$(DESIGN)
EQCHECK_INPUTS := $(EQCHECK_DIR)/inputs
EQCHECK_REFERENCE := $(EQCHECK_INPUTS)/$(DESIGN)_rtl.v
EQCHECK_NETLIST := $(EQCHECK_INPUTS)/$(DESIGN)_placed.v

# RTL of each level, and the outputs that the RTL ties low until the scan
# chains are stitched
EQCHECK_RTL_iocb_port := $(addprefix rtl/,iocb_sync.sv iocb_reset_sync.sv \
  iocb_clock_gate.sv iocb_axi_front.sv iocb_strm_fifo.sv iocb_resp_path.sv \
  iocb_port_ctrl.sv iocb_line_merge.sv iocb_line_queue.sv iocb_port.sv)
EQCHECK_REMOVED_PORTS := scan_out

# Reference
# The clock gate is a kit cell, so the libraries give its function.
$(EQCHECK_REFERENCE): $(EQCHECK_RTL_$(DESIGN)) tools/eqcheck.mk
	mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) \
	  --remove-port $(EQCHECK_REMOVED_PORTS) --findings $(EQCHECK_DIR)/reference_findings.txt \
	  --threads $(THREADS) -o $@ $(EQCHECK_RTL_$(DESIGN)) > $(EQCHECK_DIR)/reference.log 2>&1

# Netlist of the stage
# The whole netlist stays beside the inputs, and the checker reads a copy
# without the scan outputs.
$(EQCHECK_NETLIST): $(RESULTS_DIR)/$(EQCHECK_STAGE).odb flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_STAGE=$(EQCHECK_STAGE) NETLIST_FILE=$(EQCHECK_DIR)/$(DESIGN).v \
	  NETLIST_REMOVE_PORTS="$(EQCHECK_REMOVED_PORTS)" NETLIST_REMOVED_FILE=$@ \
	  $(LAYPNR) -log $(EQCHECK_DIR)/write_netlist.log flow/write_netlist.tcl

# Synthesis stages, which guide the search
$(EQCHECK_INPUTS)/stages: $(NETLIST)
	rm -rf $@
	mkdir -p $(@D)
	cp -r $(dir $(NETLIST))stages $@

# Job
$(EQCHECK_DIR)/job.yaml: tools/eqcheck_$(DESIGN).yaml tools/eqcheck.mk
	mkdir -p $(@D)
	cp tools/eqcheck_$(DESIGN).yaml $@
	echo "threads: $(THREADS)" >> $@
	echo "liberty_files: [$$(echo $(LIB_FILES) | sed 's/ /, /g')]" >> $@

# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real folder with the inputs one below. Only exit
# 0 is a pass, because a fault can also end with no answer (2).
.PHONY: equivalence
equivalence: $(EQCHECK_DIR)/job.yaml $(EQCHECK_REFERENCE) $(EQCHECK_NETLIST) $(EQCHECK_INPUTS)/stages
	cd -P $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h Verdict run.log; exit $$status
