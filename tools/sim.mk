# Simulator command lines. Include from the top makefile, or run alone with
# make -f tools/sim.mk random-start.

POPPY := poppy sim
SIM_THREADS ?= 4
RTL_DIR ?= rtl
RANDOM_START_DIR ?= build/random_start
RANDOM_START_SEEDS ?= 3 17 101 4242
RANDOM_START_TESTS ?= reset_alone reset_sweep
RANDOM_START_DEFINES ?=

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

# Clocks of revision B's RETRIED flops
# scripts/revb_clock_check.py traces the clock branch of the sticky flop and
# of both pclk synchronizer stages in the final netlist and writes them for
# tb/iocb_revb_clock_check.sv, which runs as a second top beside the bench at
# revision B. A run passes when the simulator exits 0, the bench's last line
# is BENCH PASS and the checker prints its pass line. The checker's own lines
# are set aside before the bench's last line is taken.
REVB_CLOCK_DIR ?= build/revb_clock_check
REVB_FINAL_NETLIST ?= build/iocb_revb/12_final.v
REVB_CLOCK_TESTS ?= fence_retry credits reset_alone
REVB_CLOCK_THREADS ?= 4
REVB_CLOCK_TIMEOUT ?= 1800
REVB_CLOCK_OTHERS := -e 'revb clock check' -e 'REVB CLOCK CHECK' -e 'Scope: iocb_revb_clock_check'

# One run: $(1) folder, $(2) test
revb_clock_sim = timeout $(REVB_CLOCK_TIMEOUT) $(POPPY) -f $(1)/sources.f +incdir+$(1) \
  --top iocb_tb --top iocb_revb_clock_check --timescale 1ns/1ps -nospecify -DIOCB_REVISION=1 \
  --threads $(REVB_CLOCK_THREADS) --build-threads $(REVB_CLOCK_THREADS) --seed 1 +test=$(2) > $(1)/$(2).log 2>&1

.PHONY: revb-clock-check revb-clock-check-broken
revb-clock-check:
	@folder=$(REVB_CLOCK_DIR)/netlist; mkdir -p $$folder; \
	python3 scripts/revb_clock_check.py --top-netlist $(REVB_FINAL_NETLIST) \
	  --port-netlist $(PORT_FINAL_NETLIST) --out $$folder; \
	status=$$?; [ $$status -le 1 ] || exit 1; \
	for test in $(REVB_CLOCK_TESTS); do \
	  log=$$folder/$$test.log; start=$$(date +%s); \
	  $(call revb_clock_sim,$$folder,$$test); \
	  result=$$?; seconds=$$(( $$(date +%s) - start )); \
	  bench=$$(grep -v $(REVB_CLOCK_OTHERS) $$log | tail -n 1); \
	  grep -m 1 '^REVB CLOCK CHECK' $$log; \
	  if [ $$result -eq 0 ] && [ "$$bench" = "BENCH PASS" ] && grep -q '^REVB CLOCK CHECK PASS: ' $$log; then \
	    echo "revb-clock-check: $$test passed in $$seconds s"; \
	  else \
	    grep -m 10 -E 'ERROR|Error' $$log; \
	    echo "revb-clock-check: $$test failed (exit $$result, bench ends with '$$bench'), see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# The same on a copy of the netlist in which the sticky flop is clocked from a
# leaf behind the scheduler gate. The credits run takes an unexpected RetryAck
# while that gate is closed. The target passes only when the trace names the
# gate, and the checker fails the run on a core edge with the gate closed and
# on the RetryAck that the sticky flop then misses.
REVB_BROKEN_TESTS ?= credits

revb-clock-check-broken:
	@folder=$(REVB_CLOCK_DIR)/broken; mkdir -p $$folder; \
	python3 tests/cases/revb_clock_broken.py $(REVB_FINAL_NETLIST) $(PORT_FINAL_NETLIST) \
	  $$folder/iocb_revb_final.v || exit 1; \
	python3 scripts/revb_clock_check.py --top-netlist $$folder/iocb_revb_final.v \
	  --port-netlist $(PORT_FINAL_NETLIST) --out $$folder > $$folder/branches.log; \
	trace=$$?; cat $$folder/branches.log; status=0; \
	if [ $$trace -eq 1 ] && grep -q 'FAIL: passes through the clock gate u_gate_ctrl.u_gate_sched.u_icg' \
	     $$folder/branches.log; then \
	  echo "revb-clock-check-broken: the trace finds the sticky flop behind u_gate_ctrl.u_gate_sched.u_icg"; \
	else \
	  echo "revb-clock-check-broken: the trace did not find the scheduler gate"; status=1; \
	fi; \
	[ -f $$folder/sources.f ] || exit 1; \
	for test in $(REVB_BROKEN_TESTS); do \
	  log=$$folder/$$test.log; \
	  $(call revb_clock_sim,$$folder,$$test); \
	  result=$$?; \
	  grep -m 2 "the sticky flop's CLK rose 0 times .*set term 0, core reset 0, clk_sched gate closed" $$log; \
	  grep -m 1 "the sticky flop's CLK rose 0 times (set term 1, core reset 0, clk_sched gate closed" $$log; \
	  grep -m 1 'after response_opcode_q\[3\] was set' $$log; \
	  grep -m 1 '^REVB CLOCK CHECK' $$log; \
	  if [ $$result -ne 0 ] && [ $$result -ne 124 ] && grep -q '^REVB CLOCK CHECK FAIL: ' $$log && \
	     grep -q "the sticky flop's CLK rose 0 times (set term 1, core reset 0, clk_sched gate closed" $$log && \
	     grep -q 'after response_opcode_q\[3\] was set' $$log; then \
	    echo "revb-clock-check-broken: $$test fails on the gated clock, as it must"; \
	  else \
	    echo "revb-clock-check-broken: $$test did not fail on the gated clock (exit $$result), see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
