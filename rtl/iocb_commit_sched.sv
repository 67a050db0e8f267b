// Commit scheduler: copies of the partitions' offers and the two-stage pick.
// Stages A and B alternate on a fixed two-cycle cadence. Stage A checks each
// stream's candidate against the tracker and the urgency window, and stage B
// picks an urgent line by earliest deadline or else the next stream
// round-robin, writes the tracker, sends the request and pops the stream.
// Resends after a retry take the request channel in any cycle without a pick.
module iocb_commit_sched (
  input  logic                  clk_sched,
  input  logic                  rst_n,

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
  input  logic [15:0]           entry_home,
  output logic [15:0]           alloc_entry,
  output logic [33:0]           alloc_addr,
  output logic [2:0]            alloc_stream,
  output logic [4:0]            alloc_slot,
  output logic [3:0]            alloc_mask,
  output logic                  alloc_urgent,
  output logic                  alloc_home,
  input  logic                  resend_valid,
  input  logic [3:0]            resend_index,
  input  logic [3:0]            resend_type,
  output logic                  resend_taken,

  // Request channel
  input  logic                  request_credit,
  output logic                  request_send,
  output logic [116:0]          request_flit
);

  // Offer copies
  logic [7:0]            head_valid_q;
  logic [7:0][33:0]      head_addr_q;
  logic [7:0][3:0]       head_mask_q;
  logic [7:0][13:0]      head_deadline_q;
  logic [7:0][4:0]       head_slot_q;
  logic [7:0]            next_valid_q;
  logic [7:0][33:0]      next_addr_q;
  logic [7:0][3:0]       next_mask_q;
  logic [7:0][13:0]      next_deadline_q;

  // Pick state
  logic                  stage_b_q;
  logic [7:0][1:0]       popped_q;
  logic [7:0]            last_winner_q;
  logic [7:0]            round_robin_above_q;
  logic [7:0]            pop_q;

  // Stage A
  logic [7:0]            candidate_valid;
  logic [7:0][33:0]      candidate_addr;
  logic [7:0][13:0]      candidate_deadline;
  logic [7:0][3:0]       candidate_mask;
  logic [7:0]            conflict;
  logic [7:0]            eligible;
  logic [7:0]            urgent;
  logic [7:0]            full;
  logic [7:0]            home;
  logic [7:0][13:0]      slack;
  logic [7:0][13:0]      beyond_window;
  logic [63:0]           byte_addr;
  // Only the sign of each deadline difference is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]           deadline_gap;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][7:0]       earlier;
  logic [7:0]            eligible_q;
  logic [7:0]            urgent_q;
  logic [7:0]            full_q;
  logic [7:0]            home_q;
  logic [7:0][7:0]       earlier_q;

  // Stage B
  logic [7:0]            urgent_winner;
  logic                  use_urgent;
  logic [7:0]            round_robin_masked;
  logic [7:0]            round_robin_request;
  logic [7:0]            round_robin_winner;
  logic [7:0]            winner;
  logic [15:0]           free;
  logic [15:0]           free_entry;
  logic [3:0]            free_index;
  logic                  fire;
  logic                  resend_go;

  // Request fields
  logic                  request_urgent;
  logic                  request_home;
  logic [3:0]            request_txn;
  logic                  request_full;
  logic [33:0]           request_addr;
  logic [3:0]            request_pcrd_type;

  // Offer copies
  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      head_valid_q <= 8'd0;
      next_valid_q <= 8'd0;
    end else begin
      head_valid_q <= head_valid;
      next_valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk_sched) begin
    head_addr_q <= head_addr;
    head_mask_q <= head_mask;
    head_deadline_q <= head_deadline;
    head_slot_q <= head_slot;
    next_addr_q <= next_addr;
    next_mask_q <= next_mask;
    next_deadline_q <= next_deadline;
  end

  // Stage A: candidate, conflict and urgency
  // A stream popped in the last three cycles still shows the popped line in
  // its head copy, so its candidate is the copy of the next line.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (popped_q[s] != 2'd0) begin
        candidate_valid[s] = next_valid_q[s];
        candidate_addr[s] = next_addr_q[s];
        candidate_deadline[s] = next_deadline_q[s];
        candidate_mask[s] = next_mask_q[s];
      end else begin
        candidate_valid[s] = head_valid_q[s];
        candidate_addr[s] = head_addr_q[s];
        candidate_deadline[s] = head_deadline_q[s];
        candidate_mask[s] = head_mask_q[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      conflict[s] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        conflict[s] = conflict[s] | (entry_valid[e] & (entry_addr[e] == candidate_addr[s]));
      end
    end
  end

  // A line is urgent when deadline - now, as a signed 14-bit number, is at most
  // the window. That holds when deadline - now or deadline - now - window - 1 is
  // negative, so two subtraction signs replace a subtract followed by a compare.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slack[s] = candidate_deadline[s] - now;
      beyond_window[s] = candidate_deadline[s] - now - {1'b0, cfg_window[s]} - 14'd1;
      eligible[s] = candidate_valid[s] & ~last_winner_q[s] & ~conflict[s];
      urgent[s] = eligible[s] & cfg_class[s] & (slack[s][13] | beyond_window[s][13]);
      full[s] = &candidate_mask[s];
      byte_addr = {24'd0, candidate_addr[s], 6'd0};
      home[s] = byte_addr[cfg_hn_bit];
    end
  end

  // Earliest deadline order: earlier[i][j] for i < j when deadline j - deadline i
  // is not negative, so equal deadlines go to the lower stream.
  always_comb begin
    earlier = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        deadline_gap = candidate_deadline[j] - candidate_deadline[i];
        earlier[i][j] = ~deadline_gap[13];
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
      earlier_q <= earlier;
    end
  end

  // Stage B: urgent by earliest deadline
  // With deadlines spread over more than half the time range the order can
  // form a cycle and leave no urgent winner. Round-robin then takes the slot.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      urgent_winner[i] = urgent_q[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          urgent_winner[i] = urgent_winner[i] & (~urgent_q[j] | ~earlier_q[j][i]);
        end else if (j > i) begin
          urgent_winner[i] = urgent_winner[i] & (~urgent_q[j] | earlier_q[i][j]);
        end
      end
    end
  end

  assign use_urgent = |urgent_winner;

  // Stage B: round-robin after the last round-robin winner
  assign round_robin_masked = eligible_q & round_robin_above_q;
  assign round_robin_request = (|round_robin_masked) ? round_robin_masked : eligible_q;
  assign round_robin_winner = round_robin_request & (~round_robin_request + 8'd1);
  assign winner = use_urgent ? urgent_winner : round_robin_winner;

  // Stage B: free entry and fire
  assign free = ~entry_valid;
  assign free_entry = free & (~free + 16'd1);

  always_comb begin
    free_index = 4'd0;
    for (int e = 0; e < 16; e++) begin
      if (free_entry[e]) begin
        free_index = 4'(e);
      end
    end
  end

  assign fire = stage_b_q && (|eligible_q) && (|free) && request_credit;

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
      if (winner[s]) begin
        alloc_addr = alloc_addr | head_addr_q[s];
        alloc_stream = alloc_stream | 3'(s);
        alloc_slot = alloc_slot | head_slot_q[s];
        alloc_mask = alloc_mask | head_mask_q[s];
      end
    end
  end

  assign alloc_entry = fire ? free_entry : 16'd0;
  assign alloc_urgent = |(winner & urgent_q);
  assign alloc_home = |(winner & home_q);

  // Pick state
  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      stage_b_q <= 1'b0;
      popped_q <= '0;
      last_winner_q <= 8'd0;
      round_robin_above_q <= 8'hff;
      pop_q <= 8'd0;
    end else begin
      stage_b_q <= !stage_b_q;
      pop_q <= fire ? winner : 8'd0;
      for (int s = 0; s < 8; s++) begin
        if (fire && winner[s]) begin
          popped_q[s] <= 2'd3;
        end else if (popped_q[s] != 2'd0) begin
          popped_q[s] <= popped_q[s] - 2'd1;
        end
      end
      if (stage_b_q) begin
        last_winner_q <= fire ? winner : 8'd0;
      end
      if (fire && !use_urgent) begin
        for (int s = 0; s < 8; s++) begin
          round_robin_above_q[s] <= |(winner & ((8'd1 << s) - 8'd1));
        end
      end
    end
  end

  assign pop = pop_q;

  // Request channel, picks first
  assign resend_go = resend_valid && !fire && request_credit;
  assign resend_taken = resend_go;
  assign request_send = fire || resend_go;

  assign request_urgent = fire ? alloc_urgent : entry_urgent[resend_index];
  assign request_home = fire ? alloc_home : entry_home[resend_index];
  assign request_txn = fire ? free_index : resend_index;
  assign request_full = fire ? (|(winner & full_q)) : (&entry_mask[resend_index]);
  assign request_addr = fire ? alloc_addr : entry_addr[resend_index];
  assign request_pcrd_type = fire ? 4'd0 : resend_type;

  assign request_flit[3:0] = request_urgent ? 4'd15 : 4'd8;
  assign request_flit[10:4] = request_home ? cfg_hn1 : cfg_hn0;
  assign request_flit[17:11] = cfg_node_id;
  assign request_flit[25:18] = {4'd0, request_txn};
  assign request_flit[41:26] = 16'd0;
  assign request_flit[47:42] = request_full ? 6'h19 : 6'h18;
  assign request_flit[50:48] = 3'd6;
  assign request_flit[94:51] = {4'd0, request_addr, 6'd0};
  assign request_flit[96:95] = 2'd0;
  assign request_flit[97] = fire;
  assign request_flit[99:98] = 2'd0;
  assign request_flit[103:100] = request_pcrd_type;
  assign request_flit[107:104] = 4'b1101;
  assign request_flit[108] = 1'b1;
  assign request_flit[116:109] = 8'd0;

  // Checks
  assert property (@(posedge clk_sched) disable iff (!rst_n)
    fire |-> $onehot(winner))
    else $error("pick: winner is not one stream");

  assert property (@(posedge clk_sched) disable iff (!rst_n)
    fire |-> |(winner & eligible_q & head_valid_q))
    else $error("pick: winner has no offered line");

endmodule
