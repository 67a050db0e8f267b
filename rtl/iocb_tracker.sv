// Tracker of the 16 outstanding CHI writes, with protocol credits and status.
// An entry is written by the pick, takes the responses to its TxnID, and is
// freed once it has Comp and its second data flit has gone. A RetryAck parks it
// with the responder's SrcID and PCrdType, and grants are counted per home node
// and type on the ungated clock. A parked entry resends once its own counter is
// non-zero, one resend at a time, lowest entry first.
module iocb_tracker (
  input  logic                  clk_core,
  input  logic                  clk_sched,
  input  logic                  rst_n,

  input  logic [6:0]            cfg_hn0,
  input  logic [6:0]            cfg_hn1,

  // Responses
  input  logic                  response_valid,
  // QoS, TgtID, Resp, FwdState and TraceTag are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [50:0]           response_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  // Allocation by the pick
  input  logic [15:0]           alloc_entry,
  input  logic [33:0]           alloc_addr,
  input  logic [2:0]            alloc_stream,
  input  logic [4:0]            alloc_slot,
  input  logic [3:0]            alloc_mask,
  input  logic                  alloc_urgent,
  input  logic                  alloc_home,

  output logic [15:0]           entry_valid,
  output logic [15:0][33:0]     entry_addr,
  output logic [15:0][2:0]      entry_stream,
  output logic [15:0][4:0]      entry_slot,
  output logic [15:0][3:0]      entry_mask,
  output logic [15:0]           entry_urgent,
  output logic [15:0]           entry_home,
  output logic [15:0][7:0]      entry_dbid,
  output logic [15:0][6:0]      entry_target,

  // Resend
  output logic                  resend_valid,
  output logic [3:0]            resend_index,
  output logic [3:0]            resend_type,
  input  logic                  resend_taken,

  // Read path
  output logic                  dbid_valid,
  output logic [3:0]            dbid_index,
  input  logic                  data_send,
  input  logic                  data_done,
  input  logic [3:0]            data_index,

  // Completions
  output logic [7:0]            done_valid,
  output logic [7:0][4:0]       done_slot,

  output logic                  busy,
  output logic                  status_unexpected,
  output logic                  status_resp_err,
  output logic                  status_grant_unknown
);

  localparam logic [3:0] OP_LCRD_RETURN = 4'h0;
  localparam logic [3:0] OP_RETRY_ACK = 4'h3;
  localparam logic [3:0] OP_COMP = 4'h4;
  localparam logic [3:0] OP_COMP_DBID = 4'h5;
  localparam logic [3:0] OP_DBID = 4'h6;
  localparam logic [3:0] OP_PCRD_GRANT = 4'h7;

  localparam logic [1:0] RESEND_IDLE = 2'd0;
  localparam logic [1:0] RESEND_SEND = 2'd1;
  localparam logic [1:0] RESEND_SETTLE = 2'd2;

  // Entry state
  logic [15:0]          valid_q;
  logic [15:0]          allow_retry_q;
  logic [15:0]          retried_q;
  logic [15:0]          dbid_seen_q;
  logic [15:0]          comp_seen_q;
  logic [15:0]          data_sent_q;
  logic [15:0][33:0]    addr_q;
  logic [15:0][2:0]     stream_q;
  logic [15:0][4:0]     slot_q;
  logic [15:0][3:0]     mask_q;
  logic [15:0]          urgent_q;
  logic [15:0]          home_q;
  logic [15:0][7:0]     dbid_q;
  logic [15:0][6:0]     target_q;
  logic [15:0][6:0]     retry_source_q;
  logic [15:0][3:0]     retry_type_q;

  // Response fields
  logic [6:0]           source;
  logic [7:0]           txn_id;
  logic [3:0]           opcode;
  logic [1:0]           resp_err;
  logic [7:0]           dbid;
  logic [3:0]           pcrd_type;
  logic [3:0]           index;
  logic                 known_entry;
  logic                 waiting_first;
  logic                 take_retry;
  logic                 take_comp;
  logic                 take_dbid;
  logic                 take_comp_dbid;
  logic                 expected;
  logic                 grant;
  logic                 grant_home0;
  logic                 grant_home1;

  // Completion
  logic [15:0]          finished;
  logic [15:0]          report;
  logic [7:0]           report_stream;
  logic [4:0]           report_slot;

  // Credits and resend
  logic [1:0][15:0][4:0] credit_q;
  logic [1:0][15:0]     credit_nonzero;
  logic [15:0]          resend_ready;
  logic [15:0]          resend_ready_q;
  logic [15:0]          resend_pick;
  logic [1:0]           resend_state_q;
  logic [3:0]           resend_index_q;
  logic                 resend_home_q;
  logic [3:0]           resend_type_q;

  logic                 unexpected_q;
  logic                 resp_err_q;
  logic                 grant_unknown_q;

  // Response decode
  assign source = response_flit[17:11];
  assign txn_id = response_flit[25:18];
  assign opcode = response_flit[29:26];
  assign resp_err = response_flit[31:30];
  assign dbid = response_flit[45:38];
  assign pcrd_type = response_flit[49:46];
  assign index = txn_id[3:0];

  assign known_entry = (txn_id[7:4] == 4'd0) && valid_q[index];
  assign waiting_first = known_entry && !retried_q[index];

  assign take_retry = response_valid && (opcode == OP_RETRY_ACK) && waiting_first
                      && allow_retry_q[index] && !dbid_seen_q[index] && !comp_seen_q[index];
  assign take_comp = response_valid && (opcode == OP_COMP) && waiting_first
                     && !comp_seen_q[index];
  assign take_dbid = response_valid && (opcode == OP_DBID) && waiting_first
                     && !dbid_seen_q[index];
  assign take_comp_dbid = response_valid && (opcode == OP_COMP_DBID) && waiting_first
                          && !dbid_seen_q[index] && !comp_seen_q[index];

  assign grant = response_valid && (opcode == OP_PCRD_GRANT);
  assign grant_home0 = grant && (source == cfg_hn0);
  assign grant_home1 = grant && (source == cfg_hn1) && (source != cfg_hn0);

  assign expected = take_retry || take_comp || take_dbid || take_comp_dbid || grant
                    || (opcode == OP_LCRD_RETURN);

  assign dbid_valid = take_dbid || take_comp_dbid;
  assign dbid_index = index;

  // Completion report, lowest finished entry first
  // Two entries of one stream can finish in one cycle, so finished entries
  // are reported one a cycle and freed at their report.
  assign finished = valid_q & comp_seen_q & data_sent_q;
  assign report = finished & (~finished + 16'd1);

  always_comb begin
    report_slot = 5'd0;
    for (int s = 0; s < 8; s++) begin
      report_stream[s] = 1'b0;
    end
    for (int e = 0; e < 16; e++) begin
      report_slot = report_slot | (slot_q[e] & {5{report[e]}});
      report_stream[stream_q[e]] = report_stream[stream_q[e]] | report[e];
    end
  end

  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      done_valid <= 8'd0;
    end else begin
      done_valid <= report_stream;
    end
  end

  always_ff @(posedge clk_sched) begin
    for (int s = 0; s < 8; s++) begin
      if (report_stream[s]) begin
        done_slot[s] <= report_slot;
      end
    end
  end

  // Entry flags
  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      valid_q <= 16'd0;
      allow_retry_q <= 16'd0;
      retried_q <= 16'd0;
      dbid_seen_q <= 16'd0;
      comp_seen_q <= 16'd0;
      data_sent_q <= 16'd0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (alloc_entry[e]) begin
          valid_q[e] <= 1'b1;
          allow_retry_q[e] <= 1'b1;
          retried_q[e] <= 1'b0;
          dbid_seen_q[e] <= 1'b0;
          comp_seen_q[e] <= 1'b0;
          data_sent_q[e] <= 1'b0;
        end else if (report[e]) begin
          valid_q[e] <= 1'b0;
        end else begin
          if (take_retry && index == 4'(e)) begin
            retried_q[e] <= 1'b1;
          end
          if (resend_taken && resend_index_q == 4'(e)) begin
            retried_q[e] <= 1'b0;
            allow_retry_q[e] <= 1'b0;
          end
          if ((take_dbid || take_comp_dbid) && index == 4'(e)) begin
            dbid_seen_q[e] <= 1'b1;
          end
          if ((take_comp || take_comp_dbid) && index == 4'(e)) begin
            comp_seen_q[e] <= 1'b1;
          end
          if (data_done && data_index == 4'(e)) begin
            data_sent_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry fields
  always_ff @(posedge clk_sched) begin
    for (int e = 0; e < 16; e++) begin
      if (alloc_entry[e]) begin
        addr_q[e] <= alloc_addr;
        stream_q[e] <= alloc_stream;
        slot_q[e] <= alloc_slot;
        mask_q[e] <= alloc_mask;
        urgent_q[e] <= alloc_urgent;
        home_q[e] <= alloc_home;
      end
      if (dbid_valid && index == 4'(e)) begin
        dbid_q[e] <= dbid;
        target_q[e] <= source;
      end
      if (take_retry && index == 4'(e)) begin
        retry_source_q[e] <= source;
        retry_type_q[e] <= pcrd_type;
      end
    end
  end

  assign entry_valid = valid_q;
  assign entry_addr = addr_q;
  assign entry_stream = stream_q;
  assign entry_slot = slot_q;
  assign entry_mask = mask_q;
  assign entry_urgent = urgent_q;
  assign entry_home = home_q;
  assign entry_dbid = dbid_q;
  assign entry_target = target_q;
  assign busy = |valid_q;

  // Protocol credits per home node and PCrdType
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        credit_q[0][t] <= credit_q[0][t]
                          + {4'd0, grant_home0 && pcrd_type == 4'(t)}
                          - {4'd0, resend_taken && !resend_home_q && resend_type_q == 4'(t)};
        credit_q[1][t] <= credit_q[1][t]
                          + {4'd0, grant_home1 && pcrd_type == 4'(t)}
                          - {4'd0, resend_taken && resend_home_q && resend_type_q == 4'(t)};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int t = 0; t < 16; t++) begin
        credit_nonzero[h][t] = (credit_q[h][t] != 5'd0);
      end
    end
  end

  // Resend candidates
  // A parked entry matches a counter through its stored SrcID, with HN0 first
  // when both home registers hold the same ID, as for the grants.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      resend_ready[e] = retried_q[e] && (
        ((retry_source_q[e] == cfg_hn0) && credit_nonzero[0][retry_type_q[e]])
        || ((retry_source_q[e] == cfg_hn1) && (retry_source_q[e] != cfg_hn0)
            && credit_nonzero[1][retry_type_q[e]]));
    end
  end

  assign resend_pick = resend_ready_q & (~resend_ready_q + 16'd1);

  // The candidates are registered to keep the counter lookup and the choice
  // in separate cycles. The settle state lets them see the counter that the
  // last resend has just decremented.
  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      resend_ready_q <= 16'd0;
      resend_state_q <= RESEND_IDLE;
    end else begin
      resend_ready_q <= resend_ready;
      case (resend_state_q)
        RESEND_IDLE: begin
          if (|resend_ready_q) begin
            resend_state_q <= RESEND_SEND;
          end
        end
        RESEND_SEND: begin
          if (resend_taken) begin
            resend_state_q <= RESEND_SETTLE;
          end
        end
        default: begin
          resend_state_q <= RESEND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_sched) begin
    if (resend_state_q == RESEND_IDLE) begin
      for (int e = 15; e >= 0; e--) begin
        if (resend_pick[e]) begin
          resend_index_q <= 4'(e);
          resend_home_q <= (retry_source_q[e] != cfg_hn0);
          resend_type_q <= retry_type_q[e];
        end
      end
    end
  end

  assign resend_valid = (resend_state_q == RESEND_SEND);
  assign resend_index = resend_index_q;
  assign resend_type = resend_type_q;

  // Sticky status
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      unexpected_q <= 1'b0;
      resp_err_q <= 1'b0;
      grant_unknown_q <= 1'b0;
    end else begin
      if (response_valid && !expected) begin
        unexpected_q <= 1'b1;
      end
      if (response_valid && resp_err != 2'd0) begin
        resp_err_q <= 1'b1;
      end
      if (grant && !grant_home0 && !grant_home1) begin
        grant_unknown_q <= 1'b1;
      end
    end
  end

  assign status_unexpected = unexpected_q;
  assign status_resp_err = resp_err_q;
  assign status_grant_unknown = grant_unknown_q;

  // Checks
  for (genvar e = 0; e < 16; e++) begin : g_check
    assert property (@(posedge clk_sched) disable iff (!rst_n)
      alloc_entry[e] |-> !valid_q[e])
      else $error("tracker: entry %0d allocated while in use", e);
  end

  assert property (@(posedge clk_sched) disable iff (!rst_n)
    $onehot0(alloc_entry))
    else $error("tracker: two entries allocated in one cycle");

  assert property (@(posedge clk_sched) disable iff (!rst_n)
    resend_taken |-> (resend_valid && retried_q[resend_index_q]
                      && credit_q[resend_home_q][resend_type_q] != 5'd0
                      && retry_type_q[resend_index_q] == resend_type_q
                      && retry_source_q[resend_index_q] == (resend_home_q ? cfg_hn1 : cfg_hn0)))
    else $error("tracker: resend of entry %0d without a matching credit", resend_index_q);

  assert property (@(posedge clk_sched) disable iff (!rst_n)
    data_send |-> (valid_q[data_index] && dbid_seen_q[data_index]))
    else $error("tracker: data flit for entry %0d without a DBID", data_index);

  for (genvar h = 0; h < 2; h++) begin : g_credit_check
    for (genvar t = 0; t < 16; t++) begin : g_type
      assert property (@(posedge clk_core) disable iff (!rst_n)
        credit_q[h][t] <= 5'd16)
        else $error("tracker: more credits of home %0d type %0d than entries", h, t);
    end
  end

endmodule
