// Commit scheduler: copies of the partitions' offers and the two-stage pick.
// Stages A and B alternate on a fixed two-cycle cadence. Each stream's
// candidate line is copied with its slack to the deadline at the edge before
// stage A, and stage A checks it against the tracker and the urgency window
// and orders the urgent lines. Stage B picks the earliest urgent line or else
// the next stream round-robin, writes the tracker, sends the request and pops
// the stream. Resends after a retry take the request channel in any cycle
// without a pick.
module iocb_commit_sched #(
  parameter logic [7:0] REVISION = 8'd0
) (
  input  logic                  clk_core,
  input  logic                  clk_sched,
  input  logic                  rst_n,
  input  logic                  checks_on,

  // Partition offers
  input  logic [7:0]            head_valid,
  input  logic [7:0][33:0]      head_addr,
  input  logic [7:0][3:0]       head_mask,
  input  logic [7:0][13:0]      head_deadline,
  input  logic [7:0][4:0]       head_slot,
  input  logic [7:0]            next_valid,
  input  logic [7:0][33:0]      next_addr,
  input  logic [7:0][3:0]       next_mask,
  input  logic [7:0][13:0]      next_deadline,
  output logic [7:0]            pop,

  // Configuration and time
  input  logic [7:0]            cfg_class,
  input  logic [7:0][12:0]      cfg_window,
  input  logic [6:0]            cfg_node_id,
  input  logic [6:0]            cfg_hn0,
  input  logic [6:0]            cfg_hn1,
  input  logic [5:0]            cfg_hn_bit,
  input  logic [13:0]           now,

  // Tracker
  input  logic [15:0]           entry_valid,
  input  logic [15:0][33:0]     entry_addr,
  input  logic [15:0][3:0]      entry_mask,
  input  logic [15:0]           entry_urgent,
  input  logic                  any_free_next,
  output logic [15:0]           alloc_entry,
  output logic [33:0]           alloc_addr,
  output logic [2:0]            alloc_stream,
  output logic [4:0]            alloc_slot,
  output logic [3:0]            alloc_mask,
  output logic                  alloc_urgent,
  input  logic                  resend_valid,
  input  logic [3:0]            resend_index,
  input  logic [15:0]           resend_entry,
  input  logic [3:0]            resend_type,
  input  logic [6:0]            resend_target,
  output logic                  resend_taken,

  // Request channel
  input  logic                  request_credit,
  output logic                  request_send,
  output logic [116:0]          request_flit
);

  localparam logic RESEND_QOS_TOP = (REVISION >= 8'd1);

  // Offer copies
  logic [7:0]            head_valid_q;
  logic [7:0][33:0]      head_addr_q;
  logic [7:0][3:0]       head_mask_q;
  logic [7:0][4:0]       head_slot_q;
  logic [7:0]            candidate_valid;
  logic [7:0][33:0]      candidate_addr;
  logic [7:0][3:0]       candidate_mask;
  logic [7:0][13:0]      candidate_deadline;
  logic [7:0][7:0]       slack_low;
  logic [7:0][6:0]       slack_high;
  logic [7:0][6:0]       slack_high_carry;
  logic [13:0]           now_q;
  logic [7:0]            candidate_valid_q;
  logic [7:0][33:0]      candidate_addr_q;
  logic [7:0][3:0]       candidate_mask_q;
  logic [7:0][6:0]       slack_low_q;
  logic [7:0]            slack_carry_q;
  logic [7:0][6:0]       slack_high_q;
  logic [7:0][6:0]       slack_high_carry_q;
  logic [7:0][13:0]      candidate_deadline_q;

  // Pick state
  logic                  stage_b_q;
  logic                  stage_a_q;
  logic [7:0]            last_winner_q;
  logic [7:0]            deadline_next_n_q;
  logic [7:0]            deadline_head_n_q;
  logic [7:0]            round_robin_above_q;
  logic [7:0]            pop_q;

  // Stage A
  logic [7:0]            overdue;
  logic [7:0]            in_window_plain;
  logic [7:0]            in_window_carry;
  logic [7:0]            conflict;
  logic [7:0]            eligible;
  logic [7:0]            urgent;
  logic [7:0]            full;
  logic [7:0]            home;
  logic [7:0]            in_window;
  logic [7:0]            due;
  logic [63:0]           byte_addr;
  logic [7:0][7:0]       earlier;
  logic [7:0][7:0]       ahead;
  logic [7:0]            eligible_q;
  logic [7:0]            urgent_q;
  logic [7:0]            conflict_q;
  logic [7:0]            full_q;
  logic [7:0]            home_q;
  logic [6:0]            home_hn0_q;
  logic [6:0]            home_hn1_q;
  logic [7:0][7:0]       ahead_q;

  // Stage B
  logic [7:0]            urgent_winner;
  logic                  use_urgent;
  logic                  urgent_home;
  logic                  urgent_full;
  logic                  round_robin_home;
  logic                  round_robin_full;
  logic                  round_robin_urgent;
  logic [7:0][7:0]       round_robin_before;
  logic [7:0]            round_robin_winner;
  logic [7:0]            winner;
  logic [15:0]           free;
  logic [15:0]           free_below;
  logic [15:0]           free_entry;
  logic [3:0]            free_index;
  logic                  fire;
  logic                  pick_home;
  logic                  resend_go;
  logic                  pick_open_q;
  logic                  pick_now_q;
  logic                  pick_select_q;
  logic [7:0]            pick_ready;

  // Request fields
  logic                  request_urgent;
  logic [6:0]            request_target;
  logic [3:0]            request_txn;
  logic                  request_full;
  logic                  alloc_full;
  logic [33:0]           request_addr;
  logic [3:0]            request_pcrd_type;
  logic                  resend_urgent;
  logic                  resend_full;
  logic [33:0]           resend_addr;
  logic [15:0]           resend_open;
  logic                  request_qos_top;

  // 14-bit a + b + carry_in, with the upper half formed for both carries
  // out of the lower half to shorten the carry chain
  function automatic logic [13:0] split_sum(logic [13:0] a, logic [13:0] b, logic carry_in);
    logic [7:0] low;
    logic [6:0] high;
    logic [6:0] high_carry;
    low = {1'b0, a[6:0]} + {1'b0, b[6:0]} + {7'd0, carry_in};
    high = a[13:7] + b[13:7];
    high_carry = a[13:7] + b[13:7] + 7'd1;
    return {low[7] ? high_carry : high, low[6:0]};
  endfunction

  // Offer copies
  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      head_valid_q <= 8'd0;
    end else begin
      head_valid_q <= head_valid;
    end
  end

  always_ff @(posedge clk_sched) begin
    head_addr_q <= head_addr;
    head_mask_q <= head_mask;
    head_slot_q <= head_slot;
  end

  // Candidate copies
  // At the edge that ends stage B the last winner's head offer still shows
  // the line it popped, so its candidate is taken from the next offer. In the
  // stage A right after its own pick the winner is excluded anyway.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (last_winner_q[s]) begin
        candidate_valid[s] = next_valid[s];
        candidate_addr[s] = next_addr[s];
        candidate_mask[s] = next_mask[s];
      end else begin
        candidate_valid[s] = head_valid[s];
        candidate_addr[s] = head_addr[s];
        candidate_mask[s] = head_mask[s];
      end
    end
  end

  // Slack before the copy
  // The slack is formed here as deadline - now - 1, which is deadline - now
  // in the stage A that follows, because now steps by one a cycle and the
  // gate keeps the scheduler clock running for a valid candidate. The upper
  // half is formed for both carries out of the lower half and chosen in
  // stage A. now_q is a copy of the time counter, reset with it, that keeps
  // the adders' load off the counter.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      now_q <= 14'd0;
    end else begin
      now_q <= now + 14'd1;
    end
  end

  // The deadline select has its own copies of last_winner_q, loaded for
  // stage B only and kept inverted, so the adders do not wait for the wide
  // fan-out of the other selects.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      candidate_deadline[s] = (next_deadline[s] & {14{!deadline_next_n_q[s]}})
                              | (head_deadline[s] & {14{!deadline_head_n_q[s]}});
      slack_low[s] = {1'b0, candidate_deadline[s][6:0]} + {1'b0, ~now_q[6:0]};
      slack_high[s] = candidate_deadline[s][13:7] + ~now_q[13:7];
      slack_high_carry[s] = candidate_deadline[s][13:7] + ~now_q[13:7] + 7'd1;
    end
  end

  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      candidate_valid_q <= 8'd0;
    end else begin
      candidate_valid_q <= candidate_valid;
    end
  end

  always_ff @(posedge clk_sched) begin
    candidate_addr_q <= candidate_addr;
    candidate_mask_q <= candidate_mask;
    for (int s = 0; s < 8; s++) begin
      slack_low_q[s] <= slack_low[s][6:0];
      slack_carry_q[s] <= slack_low[s][7];
      slack_high_q[s] <= slack_high[s];
      slack_high_carry_q[s] <= slack_high_carry[s];
    end
    candidate_deadline_q <= candidate_deadline;
  end

  // Stage A: conflict and urgency
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      conflict[s] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        conflict[s] = conflict[s] | (entry_valid[e] & (entry_addr[e] == candidate_addr_q[s]));
      end
    end
  end

  // A line is urgent when its slack, as a signed 14-bit number, is at most
  // the window. That holds when the slack or slack - window - 1 is negative,
  // so two signs replace a subtract followed by a compare. Both are formed
  // for either upper half of the slack and chosen by its carry. The conflict
  // comes last, so it is kept apart from the time check.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      overdue[s] = slack_carry_q[s] ? slack_high_carry_q[s][6] : slack_high_q[s][6];
      in_window_plain[s] = split_sum({slack_high_q[s], slack_low_q[s]}, ~{1'b0, cfg_window[s]},
                                     1'b0)[13];
      in_window_carry[s] = split_sum({slack_high_carry_q[s], slack_low_q[s]}, ~{1'b0, cfg_window[s]},
                                     1'b0)[13];
      in_window[s] = slack_carry_q[s] ? in_window_carry[s] : in_window_plain[s];
      due[s] = candidate_valid_q[s] & ~last_winner_q[s] & cfg_class[s] & (overdue[s] | in_window[s]);
      eligible[s] = candidate_valid_q[s] & ~last_winner_q[s] & ~conflict[s];
      urgent[s] = due[s] & ~conflict[s];
      full[s] = &candidate_mask_q[s];
      byte_addr = {24'd0, candidate_addr_q[s], 6'd0};
      home[s] = byte_addr[cfg_hn_bit];
    end
  end

  // Stage A: order among the lines in their window
  // earlier[i][j] for i < j when slack i is at most slack j as signed
  // numbers, so equal slacks go to the lower stream. Two slacks of one sign
  // lie less than 8,192 apart, where the 14-bit difference of the deadlines
  // has the right sign, and of two signs the negative one is earlier. The
  // signs are the overdue flags, which settle well ahead of the difference.
  // ahead[i][j] is set when stream j has no line in its window or comes
  // after stream i. The conflicts, which come last, are applied in stage B.
  always_comb begin
    earlier = '0;
    ahead = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        earlier[i][j] = (overdue[i] == overdue[j])
                        ? ~split_sum(candidate_deadline_q[j], ~candidate_deadline_q[i], 1'b1)[13]
                        : overdue[i];
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          ahead[i][j] = ~due[j] | ~earlier[j][i];
        end else if (j > i) begin
          ahead[i][j] = ~due[j] | earlier[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      eligible_q <= 8'd0;
      urgent_q <= 8'd0;
    end else if (!stage_b_q) begin
      eligible_q <= eligible;
      urgent_q <= urgent;
    end
  end

  always_ff @(posedge clk_sched) begin
    if (!stage_b_q) begin
      full_q <= full;
      home_q <= home;
      home_hn0_q <= cfg_hn0;
      home_hn1_q <= cfg_hn1;
      conflict_q <= conflict;
      ahead_q <= ahead;
    end
  end

  // Stage B: urgent line with the least slack
  // The slacks are compared as numbers, so the order has no cycle and any
  // urgent line leaves exactly one urgent winner.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      urgent_winner[i] = urgent_q[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          urgent_winner[i] = urgent_winner[i] & (conflict_q[j] | ahead_q[i][j]);
        end
      end
    end
  end

  // Stage B: round-robin after the last round-robin winner
  // The order is the streams above the last winner, then the others, each
  // from the lowest. round_robin_before[s][t] is set when stream t comes
  // before stream s, which depends only on round_robin_above_q, so the
  // choice is one term per pair like the urgent one.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      round_robin_winner[s] = eligible_q[s];
      for (int t = 0; t < 8; t++) begin
        if (t < s) begin
          round_robin_before[s][t] = round_robin_above_q[t] | ~round_robin_above_q[s];
        end else begin
          round_robin_before[s][t] = round_robin_above_q[t] & ~round_robin_above_q[s];
        end
        if (t != s) begin
          round_robin_winner[s] = round_robin_winner[s] & (~eligible_q[t] | ~round_robin_before[s][t]);
        end
      end
    end
  end

  assign use_urgent = |urgent_winner;
  assign winner = use_urgent ? urgent_winner : round_robin_winner;

  // Stage B: free entry and fire
  assign free = ~entry_valid;

  always_comb begin
    free_index = 4'd0;
    for (int e = 0; e < 16; e++) begin
      free_below[e] = |(free & ((16'd1 << e) - 16'd1));
      free_entry[e] = free[e] & ~free_below[e];
      free_index = free_index | (4'(e) & {4{free_entry[e]}});
    end
  end

  // pick_open_q marks a stage B with a free entry, and pick_now_q one that
  // also has an eligible stream. Both are set at the end of stage A, which
  // allocates no entry, so the wide fan-out of the pick starts at a flop.
  // pick_select_q is a copy of pick_now_q for the request field selects, and
  // stage_a_q one of !stage_b_q that keeps these flags off the stage A
  // enables. The conflicts come last, so the rest is formed in pick_ready.
  assign pick_ready = candidate_valid_q & ~last_winner_q & {8{stage_a_q && any_free_next}};
  assign fire = pick_now_q && request_credit;

  // Tracker write
  // Fields come from the head copy. A stream whose stage A candidate was the
  // next copy has had that line in its head copy since the edge that ended
  // stage A, because the copy reflects a pop exactly three cycles after stage B.
  always_comb begin
    alloc_addr = '0;
    alloc_stream = '0;
    alloc_slot = '0;
    alloc_mask = '0;
    for (int s = 0; s < 8; s++) begin
      alloc_addr = alloc_addr | (head_addr_q[s] & {34{winner[s]}});
      alloc_stream = alloc_stream | (3'(s) & {3{winner[s]}});
      alloc_slot = alloc_slot | (head_slot_q[s] & {5{winner[s]}});
      alloc_mask = alloc_mask | (head_mask_q[s] & {4{winner[s]}});
    end
  end

  // The one-bit fields are formed for both kinds of winner and selected
  // last, which keeps them off the winner's fan-out.
  assign urgent_home = |(urgent_winner & home_q);
  assign urgent_full = |(urgent_winner & full_q);
  assign round_robin_home = |(round_robin_winner & home_q);
  assign round_robin_full = |(round_robin_winner & full_q);
  assign round_robin_urgent = |(round_robin_winner & urgent_q);

  assign alloc_entry = fire ? free_entry : 16'd0;
  assign alloc_urgent = use_urgent | round_robin_urgent;
  assign pick_home = use_urgent ? urgent_home : round_robin_home;
  assign alloc_full = use_urgent ? urgent_full : round_robin_full;

  // Pick state
  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      stage_b_q <= 1'b0;
      stage_a_q <= 1'b1;
      pick_open_q <= 1'b0;
      pick_now_q <= 1'b0;
      pick_select_q <= 1'b0;
      last_winner_q <= 8'd0;
      deadline_next_n_q <= 8'hff;
      deadline_head_n_q <= 8'hff;
      round_robin_above_q <= 8'hff;
      pop_q <= 8'd0;
    end else begin
      stage_b_q <= !stage_b_q;
      stage_a_q <= stage_b_q;
      pick_open_q <= stage_a_q && any_free_next;
      pick_now_q <= |(pick_ready & ~conflict);
      pick_select_q <= |(pick_ready & ~conflict);
      pop_q <= fire ? winner : 8'd0;
      if (!stage_a_q) begin
        last_winner_q <= fire ? winner : 8'd0;
      end
      deadline_next_n_q <= stage_a_q ? ~last_winner_q : 8'hff;
      deadline_head_n_q <= stage_a_q ? last_winner_q : 8'hff;
      if (fire && !use_urgent) begin
        for (int s = 0; s < 8; s++) begin
          round_robin_above_q[s] <= |(round_robin_winner & ((8'd1 << s) - 8'd1));
        end
      end
    end
  end

  assign pop = pop_q;

  // Request channel, picks first
  // The pick's fields are zero outside a stage B with a free entry or when
  // no stream is eligible, and the resend's fields are zero while a pick can
  // go, so the flit is their OR and no wide select waits for the credit.
  // A pick goes to the home node that HOME gives for its address, and a
  // resend to the node that retried it, whatever HOME holds now. The node
  // IDs are copied in stage A with the address bit, because a configuration
  // copy landing between the stages would otherwise mix two values of HOME.
  assign resend_go = resend_valid && request_credit && !pick_now_q;
  assign resend_taken = resend_go;
  assign request_send = request_credit && (pick_now_q || resend_valid);

  // Resend fields, selected by the one-hot resend entry
  always_comb begin
    resend_urgent = 1'b0;
    resend_full = 1'b0;
    resend_addr = '0;
    for (int e = 0; e < 16; e++) begin
      resend_open[e] = resend_entry[e] & !pick_select_q;
      resend_urgent = resend_urgent | (resend_open[e] & entry_urgent[e]);
      resend_full = resend_full | (resend_open[e] & (&entry_mask[e]));
      resend_addr = resend_addr | (entry_addr[e] & {34{resend_open[e]}});
    end
  end

  assign request_urgent = (alloc_urgent && pick_open_q) || resend_urgent;
  assign request_target = ((pick_home ? home_hn1_q : home_hn0_q) & {7{pick_select_q}})
                          | (resend_target & {7{!pick_select_q}});
  assign request_txn = (free_index & {4{pick_select_q}}) | (resend_index & {4{!pick_select_q}});
  assign request_full = (alloc_full && pick_open_q) || resend_full;
  assign request_addr = (alloc_addr & {34{pick_open_q}}) | resend_addr;
  assign request_pcrd_type = resend_type & {4{!pick_select_q}};

  // From revision B on, a resend (AllowRetry low) goes at QoS 15.
  assign request_qos_top = request_urgent | (RESEND_QOS_TOP & !pick_now_q);
  assign request_flit[3:0] = request_qos_top ? 4'd15 : 4'd8;
  assign request_flit[10:4] = request_target;
  assign request_flit[17:11] = cfg_node_id;
  assign request_flit[25:18] = {4'd0, request_txn};
  assign request_flit[41:26] = 16'd0;
  assign request_flit[47:42] = request_full ? 6'h19 : 6'h18;
  assign request_flit[50:48] = 3'd6;
  assign request_flit[94:51] = {4'd0, request_addr, 6'd0};
  assign request_flit[96:95] = 2'd0;
  assign request_flit[97] = pick_now_q;
  assign request_flit[99:98] = 2'd0;
  assign request_flit[103:100] = request_pcrd_type;
  assign request_flit[107:104] = 4'b1101;
  assign request_flit[108] = 1'b1;
  assign request_flit[116:109] = 8'd0;

  // Checks
  assert property (@(posedge clk_core) disable iff (!checks_on)
    now_q == now)
    else $error("pick: copy of the time differs from the time");

  assert property (@(posedge clk_sched) disable iff (!checks_on)
    stage_a_q != stage_b_q)
    else $error("pick: stage copies agree");

  assert property (@(posedge clk_sched) disable iff (!checks_on)
    pick_open_q == (stage_b_q && (|free)))
    else $error("pick: open flag differs from the stage and the tracker");

  assert property (@(posedge clk_sched) disable iff (!checks_on)
    pick_now_q == (pick_open_q && (|eligible_q)) && pick_select_q == pick_now_q)
    else $error("pick: pick flag differs from the eligible streams");

  assert property (@(posedge clk_sched) disable iff (!checks_on)
    request_send == (fire || resend_go))
    else $error("pick: send differs from the pick and the resend");

  assert property (@(posedge clk_sched) disable iff (!checks_on)
    fire |-> $onehot(winner))
    else $error("pick: winner is not one stream");

  assert property (@(posedge clk_sched) disable iff (!checks_on)
    (stage_b_q && (|urgent_q)) |-> $onehot(urgent_winner))
    else $error("pick: urgent lines without exactly one urgent winner");

  assert property (@(posedge clk_sched) disable iff (!checks_on)
    fire |-> |(winner & eligible_q & head_valid_q))
    else $error("pick: winner has no offered line");

endmodule
