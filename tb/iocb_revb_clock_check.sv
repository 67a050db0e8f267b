// Clock branches of revision B's RETRIED flops, watched beside iocb_tb in a netlist simulation
`timescale 1ns / 1ps

module iocb_revb_clock_check;

  `include "branches.svh"

  localparam int StoreLimit = 2;   // core edges from the set term to the stored bit
  localparam int FollowLimit = 3;  // pclk edges from the sticky flop to the second stage
  localparam int MessagesShown = 20;

  wire clk_core = iocb_tb.dut.clk_core;
  wire pclk = iocb_tb.dut.pclk;

  wire sticky_clock = iocb_tb.dut.spare_chi_27_9_dffhqnx1.CLK;
  wire first_clock = iocb_tb.dut.spare_regs_38_9_dffhqnx1.CLK;
  wire second_clock = iocb_tb.dut.spare_regs_56_9_dffhqnx1.CLK;
  wire sticky = ~iocb_tb.dut.spare_chi_27_9_dffhqnx1.QN;
  wire second = ~iocb_tb.dut.spare_regs_56_9_dffhqnx1.QN;

  // The register names carry a suffix from synthesis, so branches.svh names them
  wire retry_taken = ~`REVB_RETRY_TAKEN .QN;
  wire core_reset = `REVB_CORE_RESET_SYNC .QN;
  wire sched_clock = `REVB_GATE_SCHED .GCLK;
  wire store_clock = `REVB_GATE_STORE .GCLK;

  int unsigned failures = 0;
  int unsigned structure_faults = 0;

  // Each kind of fault shows its own first messages
  function automatic void fault(ref int unsigned count, input string message);
    count++;
    failures++;
    if (count <= MessagesShown) $error("revb clock check: %s", message);
  endfunction

  // Branches from the netlist
  function automatic void judge_branch(string flop, string branch, string root, string gates, string clock);
    $display("revb clock check: %s on %s", flop, branch);
    if (root != clock) begin
      fault(structure_faults, $sformatf("%s is clocked from %s, not from %s", flop, root == "" ? "no port" : root,
                                        clock));
    end
    if (gates != "") fault(structure_faults, $sformatf("%s is behind the clock gate %s", flop, gates));
  endfunction

  initial begin
    judge_branch("sticky flop spare_chi_27_9_dffhqnx1", StickyBranch, StickyRoot, StickyGates, "clk_core");
    judge_branch("first stage spare_regs_38_9_dffhqnx1", FirstBranch, FirstRoot, FirstGates, "pclk");
    judge_branch("second stage spare_regs_56_9_dffhqnx1", SecondBranch, SecondRoot, SecondGates, "pclk");
  end

  // Clock pulses in each cycle
  // Rising edges are counted without end and judged at the falling edge of
  // the port clock against the counts of the last judgement, so that the
  // order of processes within the rising edge's time step does not matter.
  longint unsigned sticky_rises = 0;
  longint unsigned sched_rises = 0;
  longint unsigned store_rises = 0;
  longint unsigned first_rises = 0;
  longint unsigned second_rises = 0;

  longint unsigned sched_unknowns = 0;
  longint unsigned store_unknowns = 0;

  always @(posedge sticky_clock) if (sticky_clock === 1'b1) sticky_rises++;
  always @(posedge first_clock) if (first_clock === 1'b1) first_rises++;
  always @(posedge second_clock) if (second_clock === 1'b1) second_rises++;
  always @(posedge sched_clock) if (sched_clock === 1'b1) sched_rises++;
  always @(posedge store_clock) if (store_clock === 1'b1) store_rises++;

  // A gate whose latch is still unknown before the reset has acted
  always @(sched_clock) if ($isunknown(sched_clock)) sched_unknowns++;
  always @(store_clock) if ($isunknown(store_clock)) store_unknowns++;

  // Core edges
  longint unsigned core_edges = 0;
  bit set_term = 0;
  bit clear_term = 0;
  bit retry_ack = 0;

  longint unsigned sticky_seen = 0;
  longint unsigned sched_seen = 0;
  longint unsigned store_seen = 0;
  longint unsigned sched_unknowns_seen = 0;
  longint unsigned store_unknowns_seen = 0;
  int unsigned retry_acks = 0;
  int unsigned set_cycles = 0;
  int unsigned reset_cycles = 0;
  int unsigned set_cycles_sched_closed = 0;
  int unsigned set_cycles_store_closed = 0;
  int unsigned reset_cycles_sched_closed = 0;
  int unsigned other_cycles_sched_closed = 0;
  int unsigned sticky_misses = 0;
  int unsigned term_misses = 0;

  always @(posedge clk_core) begin
    core_edges++;
    set_term = retry_taken === 1'b1;
    clear_term = core_reset === 1'b1;
    retry_ack = iocb_tb.rst_core_n && iocb_tb.chi_rxrspflitv === 1'b1 &&
                iocb_tb.chi_rxrspflit[29:26] == iocb_ref_model_pkg::RSP_RETRY_ACK;
  end

  always @(negedge clk_core) begin
    longint unsigned sticky_pulses;
    string sched_state;
    string store_state;
    sticky_pulses = sticky_rises - sticky_seen;
    sched_state = sched_rises != sched_seen ? "open" : sched_unknowns != sched_unknowns_seen ? "unknown" : "closed";
    store_state = store_rises != store_seen ? "open" : store_unknowns != store_unknowns_seen ? "unknown" : "closed";
    sticky_seen = sticky_rises;
    sched_seen = sched_rises;
    store_seen = store_rises;
    sched_unknowns_seen = sched_unknowns;
    store_unknowns_seen = store_unknowns;
    if (core_edges > 0) begin
      if (retry_ack) retry_acks++;
      if (set_term) begin
        set_cycles++;
        if (sched_state == "closed") set_cycles_sched_closed++;
        if (store_state == "closed") set_cycles_store_closed++;
      end
      if (clear_term) begin
        reset_cycles++;
        if (sched_state == "closed") reset_cycles_sched_closed++;
      end
      if (!set_term && !clear_term && sched_state == "closed") other_cycles_sched_closed++;
      // Cycles with the set or the clear term keep messages of their own
      assert (sticky_pulses == 1)
      else begin
        string message;
        message = $sformatf("core edge %0d: the sticky flop's CLK rose %0d times (set term %0d, core reset %0d, clk_sched gate %s, clk_store gate %s)",
                            core_edges, sticky_pulses, set_term, clear_term, sched_state, store_state);
        if (set_term || clear_term) fault(term_misses, message);
        else fault(sticky_misses, message);
      end
    end
  end

  // Stored bit after each set term
  int store_wait = 0;
  bit store_from_zero = 0;
  int unsigned stores = 0;
  int unsigned stores_from_zero = 0;
  int unsigned stores_cleared = 0;
  int unsigned store_misses = 0;

  always @(posedge clk_core) begin
    if (store_wait > 0) begin
      if (sticky === 1'b1) begin
        stores++;
        if (store_from_zero) stores_from_zero++;
        store_wait = 0;
      end else if (core_reset === 1'b1) begin
        stores_cleared++;
        store_wait = 0;
      end else if (--store_wait == 0) begin
        fault(store_misses, $sformatf("core edge %0d: RETRIED reads %b %0d core edges after response_opcode_q[3] was set",
                                      core_edges, sticky, StoreLimit));
      end
    end
    if (store_wait == 0 && retry_taken === 1'b1 && core_reset !== 1'b1) begin
      store_wait = StoreLimit;
      store_from_zero = sticky === 1'b0;
    end
  end

  // pclk edges and the second stage
  longint unsigned pclk_edges = 0;
  int lag = 0;
  int unsigned follows_set = 0;
  int unsigned follows_clear = 0;
  int unsigned follow_misses = 0;
  int unsigned sync_misses = 0;

  longint unsigned first_seen = 0;
  longint unsigned second_seen = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    if (!$isunknown(sticky)) begin
      if (second === sticky) begin
        if (lag > 0 && sticky) follows_set++;
        else if (lag > 0) follows_clear++;
        lag = 0;
      end else begin
        lag++;
        if (lag == FollowLimit + 1) begin
          fault(follow_misses, $sformatf("pclk edge %0d: the second stage reads %b, RETRIED %b for %0d pclk edges",
                                         pclk_edges, second, sticky, FollowLimit));
        end
      end
    end
  end

  always @(negedge pclk) begin
    longint unsigned first_pulses;
    longint unsigned second_pulses;
    first_pulses = first_rises - first_seen;
    second_pulses = second_rises - second_seen;
    first_seen = first_rises;
    second_seen = second_rises;
    if (pclk_edges > 0) begin
      assert (first_pulses == 1 && second_pulses == 1)
      else begin
        fault(sync_misses, $sformatf("pclk edge %0d: the stages' CLK rose %0d and %0d times", pclk_edges,
                                     first_pulses, second_pulses));
      end
    end
  end

  // Result
  // A run in which RETRIED never rises has not exercised the set path, and fails.
  final begin
    string counts;
    counts = $sformatf("%0d RetryAcks taken, %0d set cycles, %0d core reset cycles, %0d of %0d core edges and %0d of %0d pclk edges clocked, %0d stores (%0d from 0, %0d cleared by reset), second stage followed %0d sets and %0d clears",
                       retry_acks, set_cycles, reset_cycles, core_edges - sticky_misses - term_misses, core_edges,
                       pclk_edges - sync_misses, pclk_edges, stores, stores_from_zero, stores_cleared, follows_set,
                       follows_clear);
    $display("revb clock check: clk_sched gate closed in %0d set cycles, %0d core reset cycles and %0d other cycles, clk_store gate closed in %0d set cycles",
             set_cycles_sched_closed, reset_cycles_sched_closed, other_cycles_sched_closed, set_cycles_store_closed);
    if (retry_acks == 0 || set_cycles == 0) begin
      failures++;
      $error("revb clock check: no RetryAck was taken, so the set term was never checked");
    end
    if (reset_cycles == 0) begin
      failures++;
      $error("revb clock check: no core reset cycle was seen");
    end
    if (stores_from_zero == 0 || follows_set == 0) begin
      failures++;
      $error("revb clock check: RETRIED never rose from 0 and reached the second stage");
    end
    if (failures == 0) begin
      $display("REVB CLOCK CHECK PASS: %s", counts);
    end else begin
      $display("revb clock check: %0d faults (%0d in the branches, %0d set or reset cycles, %0d other core edges and %0d pclk edges not clocked, %0d stores missed, %0d follows missed)",
               failures, structure_faults, term_misses, sticky_misses, sync_misses, store_misses, follow_misses);
      $display("REVB CLOCK CHECK FAIL: %s", counts);
    end
  end

endmodule
