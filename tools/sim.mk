# Simulator command lines. Include from the top makefile, or run alone with
# make -f tools/sim.mk random-start.

POPPY := poppy sim
SIM_THREADS ?= 4
RTL_DIR ?= rtl
RANDOM_START_DIR ?= build/random_start
RANDOM_START_SEEDS ?= 3 17 101 4242
RANDOM_START_TESTS ?= reset_alone reset_sweep
# The RTL's defines (the revision) come from design.json.
RANDOM_START_DEFINES ?= $(shell python3 -c 'import json; \
  print(" ".join("-D" + k + "=" + v for k, v in json.load(open("design.json")).get("defines", {}).items()))')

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
	    $(POPPY) $(RANDOM_START_DEFINES) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) --top iocb_tb --timescale 1ns/1ps \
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

# Revision B's expectations on revision A's RTL
# The bench is built as sign-off builds it, with IOCB_TB_REVISION=1 and no
# IOCB_REVISION, so it expects revision B of an RTL at revision A. Every
# check in which the revisions differ must then fail with its own message,
# listed below as run|message. The target fails when a run does not end in
# BENCH FAIL or a message is missing. Every error is printed, because the
# resends of the credits run alone exceed the bench's usual limit of 40.
CROSS_DIR ?= build/bench_cross
CROSS_THREADS ?= 4
CROSS_TESTS ?= apb fence_retry credits reset_alone
CROSS_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
CROSS_MISSES := \
  'apb|ID reads 10cb0100, expected 10cb0101 in revision B' \
  'apb|to 004 with strobe 0 answered PSLVERR 0, expected 1 in revision B' \
  'apb|to 02c with strobe e answered PSLVERR 0, expected 1 in revision B' \
  'fence_retry|resent with QoS 8 after a first request with QoS 8, expected 15 in revision B' \
  'fence_retry|after the RetryAck of a line of QoS 8, RETRIED expected 1 in revision B' \
  'fence_retry|after the resend and later lines, RETRIED expected 1 in revision B' \
  'credits|after an unexpected RetryAck, RETRIED expected 1 in revision B' \
  'reset_alone|register 000 reads 10cb0100, expected 10cb0101' \
  'reset_alone|before the APB reset, RETRIED expected 1 in revision B' \
  'reset_alone|after an APB reset alone, RETRIED expected 1 in revision B' \
  'reset_alone|after a second APB reset and later traffic, RETRIED expected 1 in revision B'

.PHONY: bench-cross-revision
bench-cross-revision:
	mkdir -p $(CROSS_DIR)
	verilator $(CROSS_FLAGS) --top-module iocb_tb -DIOCB_TB_REVISION=1 -j $(CROSS_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(CROSS_DIR)/obj -o bench \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(CROSS_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(CROSS_DIR)/build.log; exit 1; }
	@status=0; \
	for test in $(CROSS_TESTS); do \
	  log=$(CROSS_DIR)/$$test.log; \
	  $(CROSS_DIR)/obj/bench +verilator+seed+1 +test=$$test +errors_shown=100000 +period_ns=1.111 > $$log 2>&1; \
	  if ! grep -qx 'BENCH FAIL' $$log; then \
	    echo "bench-cross-revision: $$test did not fail with revision B's expectations"; status=1; \
	  fi; \
	done; \
	for miss in $(CROSS_MISSES); do \
	  test=$${miss%%|*}; message=$${miss#*|}; \
	  line=$$(grep -m 1 -F "$$message" $(CROSS_DIR)/$$test.log); \
	  if [ -n "$$line" ]; then echo "$$test: $$line"; \
	  else echo "bench-cross-revision: $$test did not fail with '$$message'"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-cross-revision: every revision B check fails on revision A"; \
	else echo "bench-cross-revision: failed"; fi; \
	exit $$status

# The bench at revision A
# The design file selects revision B, so the same bench is built here without
# IOCB_REVISION, and both the RTL and the bench's expectations are revision
# A's. Each run of the design file's list must end in BENCH PASS.
REVISION_A_DIR ?= build/bench_revision_a
REVISION_A_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-revision-a
bench-revision-a:
	mkdir -p $(REVISION_A_DIR)
	verilator $(CROSS_FLAGS) --top-module iocb_tb -j $(CROSS_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(REVISION_A_DIR)/obj -o bench \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(REVISION_A_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(REVISION_A_DIR)/build.log; exit 1; }
	@status=0; \
	for run in $(REVISION_A_RUNS); do \
	  log=$(REVISION_A_DIR)/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  $(REVISION_A_DIR)/obj/bench +verilator+seed+1 +period_ns=1.111 $$(echo $$run | tr , ' ') > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 0 ] && grep -qx 'BENCH PASS' $$log; then echo "bench-revision-a: $$run passed"; \
	  else grep -m 5 -E 'ERROR|Error' $$log; echo "bench-revision-a: $$run failed, see $$log"; status=1; fi; \
	done; \
	exit $$status

# Scan shift of the final netlists
# scripts/scan_shift.py traces each chain in the netlist and holds it to the
# stitch stage's chain list. The simulator then shifts a random stream through
# every chain of the level with scan_en and test_mode at 1, and each scan_out
# must repeat its scan_in after the chain's length, inverted when the length
# is odd. The top level reads both netlists. A level passes when its last
# line is SCAN SHIFT PASS.
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_SHIFT_LEVELS ?= iocb_port iocb
SCAN_SHIFT_THREADS ?= 3
SCAN_SHIFT_TIMEOUT ?= 1800
PORT_FINAL_NETLIST ?= build/iocb_port/11_final.v
TOP_FINAL_NETLIST ?= build/iocb/12_final.v
PORT_SCAN_CHAINS ?= build/iocb_port/reports/scan_chains.txt
TOP_SCAN_CHAINS ?= build/iocb/reports/scan_chains.txt
SCAN_BROKEN_CHAIN ?= 1

# One level: $(1) level, $(2) folder, $(3) partition netlist
scan_shift_level = python3 scripts/scan_shift.py prepare --level $(1) --out $(2) \
    --port-netlist $(3) --port-chains $(PORT_SCAN_CHAINS) \
    --top-netlist $(TOP_FINAL_NETLIST) --top-chains $(TOP_SCAN_CHAINS) && \
  { timeout $(SCAN_SHIFT_TIMEOUT) $(POPPY) -f $(2)/sources.f --top scan_shift_tb \
      --timescale 1ns/10ps -nospecify --threads $(SCAN_SHIFT_THREADS) \
      --build-threads $(SCAN_SHIFT_THREADS) --seed 1 > $(2)/sim.log 2>&1; \
    python3 scripts/scan_shift.py check $(2) --sim-status $$? --sim-log $(2)/sim.log; }

.PHONY: scan-shift scan-shift-broken
scan-shift:
	@status=0; \
	for level in $(SCAN_SHIFT_LEVELS); do \
	  $(call scan_shift_level,$$level,$(SCAN_SHIFT_DIR)/$$level,$(PORT_FINAL_NETLIST)) || status=1; \
	done; \
	exit $$status

# The partition check on a copy of its netlist in which two flops of chain
# $(SCAN_BROKEN_CHAIN) have their scan inputs swapped. The target passes only
# when the check fails that chain.
scan-shift-broken:
	mkdir -p $(SCAN_SHIFT_DIR)/broken
	python3 tests/cases/scan_shift_break.py $(PORT_FINAL_NETLIST) $(SCAN_BROKEN_CHAIN) \
	  $(SCAN_SHIFT_DIR)/broken/iocb_port_final.v
	@log=$(SCAN_SHIFT_DIR)/broken/check.log; \
	$(call scan_shift_level,iocb_port,$(SCAN_SHIFT_DIR)/broken,$(SCAN_SHIFT_DIR)/broken/iocb_port_final.v) \
	  > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	if [ $$status -ne 0 ] && grep -Eq '^chain +$(SCAN_BROKEN_CHAIN) .* FAIL' $$log && \
	   [ "$$(tail -n 1 $$log)" = "SCAN SHIFT FAIL" ]; then \
	  echo "scan-shift-broken: chain $(SCAN_BROKEN_CHAIN) fails, as it must"; \
	else \
	  echo "scan-shift-broken: the check did not fail chain $(SCAN_BROKEN_CHAIN)"; exit 1; \
	fi
