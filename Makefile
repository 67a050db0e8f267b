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
	@echo "check-views  hold each level's LEF, Liberty views and GDS to its final netlist,"
	@echo "             and its SDC views to the constraints as sign-off reads them"
	@echo "sdc-views    plain SDC of every level and mode at SS and FF, resolved on the routed layouts"
	@echo "early        sign-off's early checks of both levels"
	@echo "scan-shift   shift through every chain of both levels' final netlists"
	@echo "check-spares spare cell groups of both levels against their regions"
	@echo "top-cells    the routed top's cells by origin (doc/top_cells.rst)"
	@echo "view-arcs    port arcs of the Liberty views against flat timing"
	@echo "power-sources  bump points of the top's sign-off from its routed grid"
	@echo "signoff      every level to GDS, whole sign-off runs and the project's own checks"
	@echo "check        what CI runs: sign-off of the bench, reset runs and revision A's bench,"
	@echo "             the partition flow through global placement, its equivalence,"
	@echo "             early checks, floorplan and spare checks"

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
	$(MAKE) --no-print-directory port-sdc-views-all
	$(TOP_MAKE) route views
	$(MAKE) --no-print-directory top-sdc-views-all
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
	$(MAKE) --no-print-directory check-sdc-views-all || status=1; \
	exit $$status

check-views-broken:
	@status=0; \
	$(PYTHON_EXE) tests/cases/views_broken.py --out $(VIEWS_BROKEN_DIR) $(PORT_VIEWS_CHECKED) || status=1; \
	$(PYTHON_EXE) tests/cases/sdc_views_broken.py --out $(VIEWS_BROKEN_DIR)/sdc \
	  --view $(PORT_SDC_VIEWS)/iocb_port.func.sdc $(PORT_SDC_CHECKED) || status=1; \
	exit $$status

# SDC views
# Each mode's SDC is read through sign-off's helper on the level's routed
# netlist and SPEF at one corner and written out as plain SDC, every port
# budget against a register clock pin of that layout, for a timer that has
# no helper. The session knows the macros from their abstracts, as
# sign-off's does. The check reads each view in a plain timer session and
# compares it with the source read through the helper in a session of its
# own. The partition's hold budgets take back the mean clock arrival, which
# differs by corner, so there is a view for SS and one for FF
# (views/sdc_ss, views/sdc_ff). SDC_VIEW_CORNER sets the corner of the
# targets without -all, and PORT_SDC_VIEWS and TOP_SDC_VIEWS move their views.
.PHONY: sdc-views port-sdc-views top-sdc-views check-sdc-views check-top-sdc-views check-top-sdc-views-all \
  port-sdc-views-all top-sdc-views-all check-sdc-views-all
SDC_VIEW_CORNERS := SS FF
SDC_VIEW_CORNER ?= SS
PORT_SDC_VIEWS ?= $(PORT_RESULTS)/views/sdc_$(CORNER_VIEW)
TOP_SDC_VIEWS ?= $(TOP_RESULTS)/views/sdc_$(CORNER_VIEW)
SDC_VIEWS_LABEL ?= work
SDC_VIEWS_WORK ?= build/sdc_views/$(SDC_VIEWS_LABEL)_$(CORNER_VIEW)
SDC_VIEW_MODES := func shift
comma := ,
PORT_FLOW_VALUE = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/iocb_port.mk \
  --eval 'flow-value: ; @echo $(1)' flow-value)
CORNER_CELL_LIBS = $(call PORT_FLOW_VALUE,$$(call corner_libs$(comma)$(SDC_VIEW_CORNER)))
CORNER_VIEW = $(shell echo $(SDC_VIEW_CORNER) | tr A-Z a-z)
CELL_ABSTRACTS = $(call PORT_FLOW_VALUE,$$(TECH_LEF) $$(CELL_LEFS))
PORT_SDC_LIBS = $(CORNER_CELL_LIBS)
PORT_SDC_LEFS = $(CELL_ABSTRACTS)
TOP_SDC_LIBS = $(CORNER_CELL_LIBS) $(PORT_RESULTS)/views/iocb_port_$(CORNER_VIEW).lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
TOP_SDC_LEFS = $(CELL_ABSTRACTS) $(PORT_RESULTS)/views/iocb_port.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
PORT_SDC_CHECKED = --top iocb_port --netlist $(PORT_RESULTS)/11_final.v \
  --spef $(PORT_RESULTS)/11_final.spef --lib $(PORT_SDC_LIBS) --lef $(PORT_SDC_LEFS) \
  --work $(SDC_VIEWS_WORK)/iocb_port
TOP_SDC_CHECKED = --top iocb --netlist $(TOP_RESULTS)/12_final.v \
  --spef $(TOP_RESULTS)/12_final.spef --lib $(TOP_SDC_LIBS) --lef $(TOP_SDC_LEFS) \
  --work $(SDC_VIEWS_WORK)/iocb

# One session a view: design, folder, mode, netlist, SPEF, the level (PORT
# or TOP) whose Liberty and abstracts it reads, and their own prerequisites
define sdc_view
$(2)/$(1).$(3).sdc: constraints/$(1).$(3).sdc scripts/sdc_views.tcl $(4) $(5) $(7)
	mkdir -p $(2) $(SDC_VIEWS_WORK)
	SDC_VIEW_DESIGN=$(1) SDC_VIEW_SOURCE=constraints/$(1).$(3).sdc SDC_VIEW_NETLIST=$(4) \
	  SDC_VIEW_SPEF=$(5) SDC_VIEW_CORNER=$(SDC_VIEW_CORNER) SDC_VIEW_OUT=$$@ \
	  SDC_VIEW_LIBS="$$($(6)_SDC_LIBS)" SDC_VIEW_LEFS="$$($(6)_SDC_LEFS)" \
	  openroad -threads 1 -no_init -no_splash -exit scripts/sdc_views.tcl \
	  > $(SDC_VIEWS_WORK)/$(1).$(3).log 2>&1 || (tail -3 $(SDC_VIEWS_WORK)/$(1).$(3).log; exit 1)
	@tail -1 $(SDC_VIEWS_WORK)/$(1).$(3).log
endef
PORT_VIEWS_READ = $(PORT_RESULTS)/views/iocb_port_$(CORNER_VIEW).lib $(PORT_RESULTS)/views/iocb_port.lef
PORT_FINAL_V := $(PORT_RESULTS)/11_final.v
TOP_FINAL_V := $(TOP_RESULTS)/12_final.v
$(foreach mode,$(SDC_VIEW_MODES),$(eval $(call sdc_view,iocb_port,$(PORT_SDC_VIEWS),$(mode),$(PORT_FINAL_V),$(PORT_FINAL_V:.v=.spef),PORT)))
$(foreach mode,$(SDC_VIEW_MODES),$(eval $(call sdc_view,iocb,$(TOP_SDC_VIEWS),$(mode),$(TOP_FINAL_V),$(TOP_FINAL_V:.v=.spef),TOP,$(PORT_VIEWS_READ))))

port-sdc-views: $(foreach mode,$(SDC_VIEW_MODES),$(PORT_SDC_VIEWS)/iocb_port.$(mode).sdc)
top-sdc-views: $(foreach mode,$(SDC_VIEW_MODES),$(TOP_SDC_VIEWS)/iocb.$(mode).sdc)
sdc-views: port-sdc-views-all top-sdc-views-all

check-sdc-views:
	@status=0; \
	$(PYTHON_EXE) scripts/check_sdc_views.py $(PORT_SDC_CHECKED) --views $(PORT_SDC_VIEWS) || status=1; \
	$(PYTHON_EXE) scripts/check_sdc_views.py $(TOP_SDC_CHECKED) --views $(TOP_SDC_VIEWS) || status=1; \
	exit $$status

check-top-sdc-views:
	$(PYTHON_EXE) scripts/check_sdc_views.py $(TOP_SDC_CHECKED) --views $(TOP_SDC_VIEWS)

check-top-sdc-views-all:
	@status=0; \
	for corner in $(SDC_VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory check-top-sdc-views SDC_VIEW_CORNER=$$corner || status=1; \
	done; \
	exit $$status

port-sdc-views-all top-sdc-views-all:
	for corner in $(SDC_VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory $(@:-all=) SDC_VIEW_CORNER=$$corner || exit 1; \
	done

check-sdc-views-all:
	@status=0; \
	for corner in $(SDC_VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory check-sdc-views SDC_VIEW_CORNER=$$corner || status=1; \
	done; \
	exit $$status

# View arcs against flat timing
# A few port arcs of each level's Liberty views at SS and FF, set beside
# flat timing of the same paths (doc/view_arcs.rst is generated)
.PHONY: view-arcs
view-arcs:
	$(TOP_MAKE) view-arcs
	{ echo ".. Generated by scripts/view_arcs.tcl (make view-arcs) on the routed layouts in build/. Do not edit."; \
	  echo; cat build/view_arcs/view_arcs.rst; } > doc/view_arcs.rst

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

# Spare cells
# Each level's groups are held to the regions that they serve on its final
# layout: every group whole, inputs tied, outputs free, and every region cell
# within 25 um of a group. The tables of groups in the integration notes are
# generated here (doc/spares_*.rst). check-spares-broken drops a group and
# ties a spare output in copies of the partition's layout, and passes only
# when the check fails both.
CELL_LEFS_ALL = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
SPARES_CHECKED = --lef $(CELL_LEFS_ALL) --group-size 10 --limit 25
PORT_SPARES_DEF ?= $(PORT_RESULTS)/11_final.def
TOP_SPARES_DEF ?= $(TOP_RESULTS)/12_final.def
.PHONY: check-spares check-spares-broken
check-spares:
	@status=0; \
	python3 scripts/check_spares.py --level iocb_port --report $(PORT_RESULTS)/reports/spares_final.txt \
	  --def $(PORT_SPARES_DEF) $(SPARES_CHECKED) --table doc/spares_iocb_port.rst || status=1; \
	python3 scripts/check_spares.py --level iocb --report $(TOP_RESULTS)/reports/spares_final.txt \
	  --def $(TOP_SPARES_DEF) $(SPARES_CHECKED) --table doc/spares_iocb.rst || status=1; \
	exit $$status

check-spares-broken:
	python3 tests/cases/spares_broken.py --out build/spares_broken --level iocb_port \
	  --report $(PORT_RESULTS)/reports/spares_final.txt --def $(PORT_SPARES_DEF) $(SPARES_CHECKED)

# Layout picture of the routed top for the README (doc/layout.png is generated)
picture:
	$(PYTHON_EXE) scripts/layout_picture.py doc/layout.png 900 build/iocb/12_final.def \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef) \
	  build/iocb_port/views/iocb_port.lef

# Global routing congestion of the partition as a picture, from the clock
# tree stage's DEF that its global routing starts from, with its own layers
# and adjustment (doc/congestion_iocb_port.png is generated). The open router
# agrees with the layout's own on the partition (no overflow against 4 gcell
# edges), but at the top it read 48,361 gcell edges over capacity against
# 21, with the partitions drawn full, so the top has no picture.
.PHONY: congestion-picture
congestion-picture:
	mkdir -p build/congestion
	CONGESTION_LEFS="$(CELL_ABSTRACTS)" CONGESTION_DEF=build/iocb_port/8_cts.def \
	  CONGESTION_LAYERS=M2-M5 CONGESTION_ADJUSTMENT=0.25 CONGESTION_ITERATIONS=50 \
	  CONGESTION_PNG=doc/congestion_iocb_port.png CONGESTION_WIDTH=480 \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) \
	  openroad -no_init -exit scripts/congestion_picture.tcl > build/congestion/iocb_port.log 2>&1
	grep -A10 "GRT-0096" build/congestion/iocb_port.log | grep -E "^Total"

# Cells of the routed top by origin (doc/top_cells.rst is generated). The
# total is held to the count of placed cells in the top's last sign-off
# report, which must come from the same layout.
.PHONY: top-cells
TOP_SIGNOFF_REPORT ?= build/signoff/iocb/report.json
top-cells:
	python3 scripts/top_cells.py --def build/iocb/12_final.def \
	  --before-eco build/iocb/11_route.def --synth build/iocb/synth/synth.v \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef) \
	  build/iocb_port/views/iocb_port.lef \
	  --signoff-report $(TOP_SIGNOFF_REPORT) --out doc/top_cells.rst

# Power, leakage and cells of both levels by kind, group, module, threshold
# and origin, from their last sign-off runs (build/power/*.rst)
CELL_LEFS_AND_RAM = $(CELL_LEFS_ALL) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
.PHONY: power-tables
power-tables:
	$(TOP_MAKE) leakage
	mkdir -p build/power
	python3 scripts/top_cells.py --level iocb_port --def build/iocb_port/11_final.def \
	  --synth build/iocb_port/synth/synth.v --lef $(CELL_LEFS_ALL) \
	  --signoff-report build/signoff/iocb_port/report.json --instances-out build/power/iocb_port_origin.tsv \
	  --out build/power/iocb_port_cells.rst
	python3 scripts/top_cells.py --def build/iocb/12_final.def --before-eco build/iocb/11_route.def \
	  --synth build/iocb/synth/synth.v --lef $(CELL_LEFS_AND_RAM) build/iocb_port/views/iocb_port.lef \
	  --signoff-report build/signoff/iocb/report.json --instances-out build/power/iocb_origin.tsv \
	  --out build/power/iocb_cells.rst
	python3 scripts/power_table.py build/signoff/iocb_port --level iocb_port \
	  --leakage build/leakage/iocb_port_SS.tsv --origin build/power/iocb_port_origin.tsv \
	  --out build/power/iocb_port_power.rst
	python3 scripts/power_table.py build/signoff/iocb --level iocb \
	  --leakage build/leakage/iocb_SS.tsv --origin build/power/iocb_origin.tsv \
	  --partition-run build/signoff/iocb_port --partition-leakage build/leakage/iocb_port_SS.tsv \
	  --out build/power/iocb_power.rst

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
# Three independent groups run side by side, each at its own pinned thread
# counts, and make prints each group's output when it ends:
# - the bench at the top with coverage and mutants, and the partition's
#   description, in sign-off;
# - simulations of our own: the reset runs from random and unknown start
#   states, the bench at revision A and revision B's checks on revision A;
# - the partition's flow through scan stitch and detailed placement with its
#   gate, equivalence of that netlist, the floorplan checks (the edge bands
#   among them, where port buffers and repair have been added) and spare
#   cell checks, early sign-off of both levels (the top from its synthesized
#   netlist).
CI_OUT := build/signoff/ci
.PHONY: check check-bench check-sims check-flow
check:
	$(MAKE) --no-print-directory -j3 --output-sync=target check-bench check-sims check-flow

check-bench:
	signoff run signoff/iocb.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/iocb
	signoff run signoff/iocb_port.toml --only lock,design --out $(CI_OUT)/iocb_port

check-sims:
	$(MAKE) --no-print-directory random-start
	$(MAKE) --no-print-directory bench-revision-a
	$(MAKE) --no-print-directory bench-cross-revision

check-flow:
	$(PORT_MAKE) ci-gate
	$(PORT_MAKE) equivalence
	python3 scripts/check_floorplan.py --pending signoff/pending flow/iocb_port.mk build/iocb_port/7_detail_place.def
	python3 scripts/check_spares.py --level iocb_port --report build/iocb_port/reports/spares.txt \
	  --def build/iocb_port/7_detail_place.def $(SPARES_CHECKED)
	signoff run signoff/iocb_port.toml --early build/iocb_port/7_detail_place.def --out $(CI_OUT)/early_iocb_port
	$(TOP_MAKE) synth
	signoff run signoff/iocb.toml --early build/iocb/synth/synth.v --out $(CI_OUT)/early_iocb

# Every level from a clean checkout to GDS and its hand-off views, then
# sign-off of each level and the project's own checks: the placed
# floorplans, the views' check, the trunk and flat clock figures, flat
# timing, the scan shift of every chain, the reset runs, the spare cell
# check, the broken cases of these checks, the top's cell count, the view
# arcs against flat timing and the power tables. The partition's sign-off
# run goes beside the top's layout, which needs only its views. Every step
# runs even when one before it fails, and the target fails at the end,
# naming each step that did. Its failures are the next work; signoff/pending lists what is
# open. SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = \
  "signoff run signoff/iocb.toml $(SIGNOFF_FLAGS) --out build/signoff/iocb" \
  "$(MAKE) --no-print-directory floorplan-check" \
  "$(MAKE) --no-print-directory check-views" \
  "$(MAKE) --no-print-directory check-views-broken" \
  "$(TOP_MAKE) clock-report" \
  "$(TOP_MAKE) flat-timing" \
  "$(MAKE) --no-print-directory scan-shift" \
  "$(MAKE) --no-print-directory scan-shift-broken" \
  "$(MAKE) --no-print-directory random-start" \
  "$(MAKE) --no-print-directory check-spares" \
  "$(MAKE) --no-print-directory check-spares-broken" \
  "$(MAKE) --no-print-directory top-cells" \
  "$(MAKE) --no-print-directory view-arcs" \
  "$(MAKE) --no-print-directory power-tables"
PORT_SIGNOFF_LOG = build/signoff_iocb_port.log
signoff:
	$(PORT_MAKE) route views
	$(MAKE) --no-print-directory port-sdc-views-all
	@failed=0; \
	echo "signoff step: the partition's sign-off run, beside the top's layout (log in $(PORT_SIGNOFF_LOG))"; \
	signoff run signoff/iocb_port.toml $(SIGNOFF_FLAGS) --out build/signoff/iocb_port \
	  > $(PORT_SIGNOFF_LOG) 2>&1 & port_run=$$!; \
	$(TOP_MAKE) route views && $(MAKE) --no-print-directory top-sdc-views-all; \
	layout=$$?; \
	wait $$port_run || { echo "signoff step failed: the partition's sign-off run"; failed=$$((failed + 1)); }; \
	cat $(PORT_SIGNOFF_LOG); \
	if [ $$layout -ne 0 ]; then echo "the top's layout failed"; exit 1; fi; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff step: $$step"; \
	  if ! $$step; then \
	    echo "signoff step failed: $$step"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "signoff steps: $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/iocb_port build/iocb build/signoff build/model build/equivalence build/views_broken \
	  build/sdc_views build/spares_broken build/view_arcs build/top_cells build/flat_timing build/scan_shift
