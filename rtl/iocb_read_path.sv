// Read path: turns a DBIDResp or CompDBIDResp into two SRAM row reads and two
// data flits. A line whose DBID is decoded while the path is idle and two data
// credits are free starts at once, and its first flit reaches the pins six
// cycles after the response did. Other lines wait in arrival order in a queue
// of tracker entries. Only the entry number travels with the read, and the flit
// header is taken from the tracker when the row comes back.
module iocb_read_path (
  input  logic                 clk_sched,
  input  logic                 rst_n,

  // Response decode
  input  logic                 dbid_valid,
  input  logic [3:0]           dbid_index,

  // Tracker fields
  input  logic [15:0][2:0]     entry_stream,
  input  logic [15:0][4:0]     entry_slot,
  input  logic [15:0][3:0]     entry_mask,
  input  logic [15:0]          entry_urgent,
  input  logic [15:0][7:0]     entry_dbid,
  input  logic [15:0][6:0]     entry_target,
  input  logic [6:0]           cfg_node_id,

  // Data credits
  input  logic                 data_credit_pair,
  output logic                 data_reserve,

  // Line store
  output logic [7:0]           read_enable,
  output logic [5:0]           read_row,
  input  logic [255:0]         read_data,

  // Data flits
  output logic                 data_send,
  output logic [344:0]         data_flit,
  output logic                 data_done,
  output logic [3:0]           data_index,
  output logic                 data_busy
);

  logic [15:0][3:0] queue_q;
  logic [4:0]       queue_count_q;
  logic             queue_empty;
  logic             queue_push;
  logic             queue_pop;

  logic             path_free;
  logic             start;
  logic [3:0]       start_index;
  logic [2:0]       start_stream;

  logic [7:0]       read_enable_q;
  logic [5:0]       read_row_q;
  logic             issue_valid_q;
  logic             issue_second_q;
  logic [3:0]       issue_index_q;
  logic [2:0]       delay_valid_q;
  logic [2:0]       delay_second_q;
  logic [2:0][3:0]  delay_index_q;

  logic [3:0]       flit_index;
  logic             flit_second;
  logic [3:0]       flit_mask;
  logic [1:0]       flit_beats;
  logic [31:0]      flit_enables;

  // Start or queue
  // The queue shifts towards entry 0 so that its head is a register and the
  // start does not wait for a read pointer mux before the tracker lookup.
  assign queue_empty = (queue_count_q == 5'd0);
  assign path_free = !(issue_valid_q && !issue_second_q);
  assign start = path_free && data_credit_pair && (dbid_valid || !queue_empty);
  assign start_index = queue_empty ? dbid_index : queue_q[0];
  assign start_stream = entry_stream[start_index];
  assign queue_pop = path_free && data_credit_pair && !queue_empty;
  assign queue_push = dbid_valid && !(path_free && data_credit_pair && queue_empty);
  assign data_reserve = start;

  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      queue_count_q <= 5'd0;
    end else begin
      queue_count_q <= queue_count_q + {4'd0, queue_push} - {4'd0, queue_pop};
    end
  end

  always_ff @(posedge clk_sched) begin
    for (int i = 0; i < 16; i++) begin
      if (queue_push && 5'(i) == queue_count_q - {4'd0, queue_pop}) begin
        queue_q[i] <= dbid_index;
      end else if (queue_pop && i < 15) begin
        queue_q[i] <= queue_q[(i + 1) % 16];
      end
    end
  end

  // Row reads, first row then second
  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      read_enable_q <= 8'd0;
      issue_valid_q <= 1'b0;
      issue_second_q <= 1'b0;
    end else begin
      if (start) begin
        read_enable_q <= 8'd1 << start_stream;
        issue_valid_q <= 1'b1;
        issue_second_q <= 1'b0;
      end else if (!path_free) begin
        issue_second_q <= 1'b1;
      end else begin
        read_enable_q <= 8'd0;
        issue_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sched) begin
    if (start) begin
      issue_index_q <= start_index;
      read_row_q <= {entry_slot[start_index], 1'b0};
    end else if (!path_free) begin
      read_row_q[0] <= 1'b1;
    end
  end

  assign read_enable = read_enable_q;
  assign read_row = read_row_q;

  // Header pipeline, matched to the SRAM and collection registers
  always_ff @(posedge clk_sched) begin
    if (!rst_n) begin
      delay_valid_q <= 3'd0;
    end else begin
      delay_valid_q <= {delay_valid_q[1:0], issue_valid_q};
    end
  end

  always_ff @(posedge clk_sched) begin
    delay_second_q <= {delay_second_q[1:0], issue_second_q};
    delay_index_q <= {delay_index_q[1:0], issue_index_q};
  end

  // Data flit
  assign flit_index = delay_index_q[2];
  assign flit_second = delay_second_q[2];
  assign flit_mask = entry_mask[flit_index];
  assign flit_beats = flit_second ? flit_mask[3:2] : flit_mask[1:0];
  assign flit_enables = {{16{flit_beats[1]}}, {16{flit_beats[0]}}};

  assign data_flit[3:0] = entry_urgent[flit_index] ? 4'd15 : 4'd8;
  assign data_flit[10:4] = entry_target[flit_index];
  assign data_flit[17:11] = cfg_node_id;
  assign data_flit[25:18] = entry_dbid[flit_index];
  assign data_flit[32:26] = 7'd0;
  assign data_flit[35:33] = 3'h3;
  assign data_flit[43:36] = 8'd0;
  assign data_flit[53:44] = 10'd0;
  assign data_flit[55:54] = {flit_second, 1'b0};
  assign data_flit[56] = 1'b0;
  assign data_flit[88:57] = flit_enables;
  assign data_flit[344:89] = read_data;

  assign data_send = delay_valid_q[2];
  assign data_done = delay_valid_q[2] && flit_second;
  assign data_index = flit_index;

  // The line store gate must open for the row read, so a DBID that is only
  // being decoded already counts as a line waiting for data.
  assign data_busy = dbid_valid || !queue_empty || issue_valid_q || (delay_valid_q != 3'd0);

  // Checks
  assert property (@(posedge clk_sched) disable iff (!rst_n)
    $onehot0(read_enable_q))
    else $error("read path: two SRAMs read in one cycle");

  assert property (@(posedge clk_sched) disable iff (!rst_n)
    queue_count_q <= 5'd16)
    else $error("read path: more lines queued than tracker entries");

endmodule
