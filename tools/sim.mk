# Simulator command lines. Include from the top makefile, or run alone with
# make -f tools/sim.mk random-start.

POPPY := poppy sim
SIM_THREADS ?= 4
RTL_DIR ?= rtl
RANDOM_START_DIR ?= build/random_start
RANDOM_START_SEEDS ?= 3 17 101 4242
RANDOM_START_TESTS ?= reset_alone reset_sweep

SIM_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SIM_BENCH = $(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := sim/fakeram7_64x256.sv sim/icg_cell.sv

# Reset runs from random start states of iocb, then once from unknowns, where
# the bench requires every control output to be known once reset has acted.
# A run passes when the simulator exits 0 and the bench's last line is
# BENCH PASS.
.PHONY: random-start
random-start:
	mkdir -p $(RANDOM_START_DIR)
	@status=0; \
	for test in $(RANDOM_START_TESTS); do \
	  for start in $(RANDOM_START_SEEDS) unknown; do \
	    if [ $$start = unknown ]; then options=""; \
	    else options="--two-state=random:$$start --two-state-module iocb"; fi; \
	    log=$(RANDOM_START_DIR)/$$test.$$start.log; \
	    $(POPPY) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) --top iocb_tb --timescale 1ns/1ps \
	      --threads $(SIM_THREADS) --seed 1 $$options +test=$$test > $$log 2>&1; \
	    if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	      echo "random-start: $$test from $$start passed"; \
	    else \
	      grep -m 10 -E 'ERROR|Error' $$log; \
	      echo "random-start: $$test from $$start failed, see $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
