# Pauillac-IOCB

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Where the machine keeps the kit's platform files and the Python with KLayout
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= python3

# Each level's layout settings come first, then the tool command lines.
PORT_MAKE := $(MAKE) --no-print-directory -f flow/iocb_port.mk -f tools/tools.mk
TOP_MAKE := $(MAKE) --no-print-directory -f flow/iocb.mk -f tools/top.mk
PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

.PHONY: help rtl model port-synth port-place port-views top-synth top-place \
  place views check-views check-views-broken picture floorplan-check power-sources early \
  equivalence check signoff clean

help:
	@echo "rtl          lint every RTL file"
	@echo "model        Murphi models of the write protocol and the pick (not in CI)"
	@echo "random-start reset runs from random start states, and one with no control output unknown"
	@echo "port-place   partition: synthesis, floorplan, grid, scan, placement"
	@echo "port-views   partition abstract and timing views, one corner a session"
	@echo "top-place    top: synthesis with the partition as a black box, floorplan, placement"
	@echo "place        both levels through placement"
	@echo "views        hand-off views of both levels from a clean checkout, and their checks"
	@echo "check-views  hold each level's LEF, Liberty views and GDS to its final netlist"
	@echo "early        sign-off's early checks of both levels"
	@echo "scan-shift   shift through every chain of both levels' final netlists"
	@echo "power-sources  bump points of the top's sign-off from its routed grid"
	@echo "signoff      every level to GDS, whole sign-off runs and the project's own checks"
	@echo "check        what CI runs: sign-off of the bench, the partition flow through"
	@echo "             global placement, its equivalence, early checks, floorplan check"

# RTL lint
rtl:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module iocb \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  sim/icg_cell.sv sim/fakeram7_64x256.sv

include protocol/model.mk
include tools/sim.mk

# Partition
port-synth:
	$(PORT_MAKE) synth

port-place:
	$(PORT_MAKE) layout timing

port-views: port-place
	$(PORT_MAKE) views

# Hand-off views
# Each level's GDS, final netlist and SPEF come with its route, then its
# abstract and a Liberty view a corner. Our own checks close the target.
views: port-views
	$(PORT_MAKE) route
	$(TOP_MAKE) route views
	$(MAKE) --no-print-directory check-views check-views-broken

# Checks of the hand-off views
# Each level's LEF, Liberty views and GDS are held to its final netlist: pin
# names, directions and bus widths, the LEF's size against the die and its
# obstructions over the level's routing layers, and a layout for every cell
# that the netlist uses. The kit's SRAM has no layout and stays an empty cell.
# check-views-broken runs the check on broken copies of the partition's
# views and passes only when every copy fails for its own fault.
PORT_RESULTS ?= build/iocb_port
TOP_RESULTS ?= build/iocb
VIEWS_BROKEN_DIR ?= build/views_broken
VIEW_CORNERS := ss tt ff
PORT_VIEWS_CHECKED = --top iocb_port --netlist $(PORT_RESULTS)/11_final.v \
  --lef $(PORT_RESULTS)/views/iocb_port.lef --def $(PORT_RESULTS)/11_final.def --obstruct M1-M5 \
  --lib $(foreach corner,$(VIEW_CORNERS),$(PORT_RESULTS)/views/iocb_port_$(corner).lib) \
  --gds $(PORT_RESULTS)/11_final.gds
TOP_VIEWS_CHECKED = --top iocb --netlist $(TOP_RESULTS)/12_final.v \
  --lef $(TOP_RESULTS)/views/iocb.lef --def $(TOP_RESULTS)/12_final.def --obstruct M1-M7 \
  --lib $(foreach corner,$(VIEW_CORNERS),$(TOP_RESULTS)/views/iocb_$(corner).lib) \
  --gds $(TOP_RESULTS)/12_final.gds --allow-empty fakeram7_64x256

check-views:
	@status=0; \
	$(PYTHON_EXE) scripts/check_views.py $(PORT_VIEWS_CHECKED) || status=1; \
	$(PYTHON_EXE) scripts/check_views.py $(TOP_VIEWS_CHECKED) || status=1; \
	exit $$status

check-views-broken:
	$(PYTHON_EXE) tests/cases/views_broken.py --out $(VIEWS_BROKEN_DIR) $(PORT_VIEWS_CHECKED)

# Top
top-synth: port-views
	$(TOP_MAKE) synth

top-place: port-views
	$(TOP_MAKE) layout timing

place: port-place top-place

# Floorplan and scan targets of both placed levels
floorplan-check:
	python3 scripts/check_floorplan.py flow/iocb_port.mk build/iocb_port/7_detail_place.def
	python3 scripts/check_floorplan.py flow/iocb.mk build/iocb/7_detail_place.def \
	  build/iocb_port/views/iocb_port.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# Layout picture of the routed top for the README (doc/layout.png is generated)
picture:
	$(PYTHON_EXE) scripts/layout_picture.py doc/layout.png 900 build/iocb/12_final.def \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef) \
	  build/iocb_port/views/iocb_port.lef

# Bump sources of the top's sign-off configuration, from its routed grid
# (the block between the markers in signoff/iocb.toml is generated)
power-sources:
	python3 scripts/power_sources.py build/iocb/12_final.def signoff/iocb.toml

# Sign-off's early checks: the placed partition, the placed top
early:
	signoff run signoff/iocb_port.toml --early build/iocb_port/7_detail_place.def \
	  --out build/signoff/early/iocb_port
	signoff run signoff/iocb.toml --early build/iocb/7_detail_place.def \
	  --out build/signoff/early/iocb

# Equivalence of the partition's last CI stage with its RTL
equivalence:
	$(PORT_MAKE) equivalence

# Continuous integration
# Sign-off of the bench at the top (with coverage and mutants) and of the
# partition's description, the reset runs from random and unknown start
# states, the partition's flow through global placement and scan stitch with
# its gate, equivalence of that netlist, early sign-off of both levels (the top
# from its synthesized netlist), and the floorplan check.
CI_OUT := build/signoff/ci
check:
	signoff run signoff/iocb.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/iocb
	signoff run signoff/iocb_port.toml --only lock,design --out $(CI_OUT)/iocb_port
	$(MAKE) --no-print-directory random-start
	$(PORT_MAKE) ci-gate
	$(PORT_MAKE) equivalence
	python3 scripts/check_floorplan.py flow/iocb_port.mk build/iocb_port/6_scan_stitch.def
	signoff run signoff/iocb_port.toml --early build/iocb_port/6_scan_stitch.def --out $(CI_OUT)/early_iocb_port
	$(TOP_MAKE) synth
	signoff run signoff/iocb.toml --early build/iocb/synth/synth.v --out $(CI_OUT)/early_iocb

# Every level from a clean checkout to GDS and its hand-off views, then
# sign-off of each level and the project's own checks: the views' check, the
# trunk and flat clock figures, flat timing, the scan shift of every chain
# (and its broken-chain case) and the reset runs. Each runs even when one
# before it fails, and the target fails if any did. Its failures are the next
# work; signoff/pending lists what is open. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
signoff:
	$(PORT_MAKE) route views
	$(TOP_MAKE) route views
	@status=0; \
	signoff run signoff/iocb_port.toml $(SIGNOFF_FLAGS) --out build/signoff/iocb_port || status=1; \
	signoff run signoff/iocb.toml $(SIGNOFF_FLAGS) --out build/signoff/iocb || status=1; \
	$(MAKE) --no-print-directory check-views check-views-broken || status=1; \
	$(TOP_MAKE) clock-report || status=1; \
	$(TOP_MAKE) flat-timing || status=1; \
	$(MAKE) --no-print-directory scan-shift scan-shift-broken || status=1; \
	$(MAKE) --no-print-directory random-start || status=1; \
	exit $$status

clean:
	rm -rf build/iocb_port build/iocb build/signoff build/model build/equivalence build/views_broken
