// Line merge of one port: three open lines, the write buffer and row writes
//
// Beats leave the stream FIFO into two stages. The compare stage matches the
// beat's line address against its plane's open line as that line will be
// after the beat ahead, and the merge stage then merges the beat or opens a
// new line. A line that closes is copied into the write buffer, one line a
// cycle, and takes the next ring slot there. The buffer's two rows are then
// written through the ram_wr tag and acknowledge, and the line becomes ready.
// The wide data registers load rarely, so each bank sits behind a clock gate
// of its own whose enable is the bank's load condition. These bank gates are
// held open by scan_en, not test_mode, because a bank has no enable left and
// would load every cycle behind a gate held open in function.
module iocb_line_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  input  logic         scan_en,

  // stream FIFO
  input  logic         fifo_empty,
  input  logic [168:0] fifo_word,
  output logic         fifo_pop,

  // port control
  input  logic         core_run,
  input  logic         core_flush,
  output logic         merge_idle,

  // configuration
  input  logic [13:0]  cfg_now,
  input  logic [12:0]  cfg_budget,
  input  logic [9:0]   cfg_idle,

  // line queue
  input  logic         ring_space,
  input  logic [4:0]   ring_tail,
  output logic         alloc,
  output logic         slot_write,
  output logic [4:0]   slot_index,
  output logic [33:0]  slot_addr,
  output logic [3:0]   slot_mask,
  output logic [13:0]  slot_deadline,
  output logic         line_ready,
  output logic         release_push,
  output logic         release_fence,

  // row writes
  output logic         ram_wr_valid,
  output logic         ram_wr_tag,
  output logic [5:0]   ram_wr_row,
  output logic [255:0] ram_wr_data,
  input  logic         ram_wr_ack,

  output logic         busy
);

  typedef struct packed {
    logic [33:0]  line;
    logic [1:0]   beat;
    logic [127:0] data;
    logic [1:0]   plane;
    logic         write;
    logic         last;
    logic         fence;
  } beat_t;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ROW0 = 2'd1;
  localparam logic [1:0] ROW1 = 2'd2;

  // Pipeline
  logic  compare_valid_q;
  beat_t compare_q;
  logic  merge_valid_q;
  beat_t merge_q;
  logic  merge_hit_q;

  // Open lines
  logic [2:0]   line_valid_q;
  logic [2:0]   line_sealed_q;
  logic [3:0]   line_mask_q     [3];
  logic [9:0]   line_timer_q    [3];
  // Each line's and each beat's bank is loaded on a gated clock of its own.
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0][33:0]  line_addr_q;
  logic [2:0][13:0]  line_deadline_q;
  logic [2:0][511:0] line_data_q;
  /* verilator lint_on MULTIDRIVEN */
  logic         fence_pending_q;

  // Write buffer and row writer
  logic         buffer_valid_q;
  logic         buffer_new_q;
  logic [511:0] buffer_data_q;
  logic [33:0]  buffer_addr_q;
  logic [3:0]   buffer_mask_q;
  logic [13:0]  buffer_deadline_q;
  logic [4:0]   buffer_slot_q;
  logic [1:0]   row_state_q;
  logic         ack_q;
  logic         row_valid_q;
  logic         row_tag_q;
  logic [5:0]   row_index_q;
  logic [255:0] row_data_q;

  logic [2:0]   compare_on_plane;
  logic [2:0]   open_hit;
  logic         ahead_same_plane;
  logic         ahead_fence;
  logic         compare_hit;
  logic [2:0]   merge_on_plane;
  logic         plane_valid;
  logic [3:0]   plane_mask;
  logic         can_merge;
  logic [3:0]   beat_bit;
  logic [3:0]   merged_mask;
  logic         merge_full;
  logic         fence_end;
  logic         close_ready;
  logic         merge_go;
  logic         merge_free;
  logic         compare_advance;
  logic         fence_seal;
  logic         fence_done;
  logic [2:0]   sealed_lines;
  logic [2:0]   close_select;
  logic [2:0]   timeout;
  logic [2:0]   beat_pending;
  logic [13:0]  stamp;
  logic         buffer_space;
  logic         row_start;
  logic         row_second;
  logic [511:0] close_data;
  logic [33:0]  close_addr;
  logic [3:0]   close_mask;
  logic [13:0]  close_deadline;
  logic         clk_buffer;
  logic         clk_row;

  // FIFO read
  assign merge_free = !merge_valid_q || merge_go;
  assign compare_advance = compare_valid_q && merge_free;
  assign fifo_pop = core_run && !fifo_empty && (!compare_valid_q || merge_free);

  always_ff @(posedge clk) begin
    if (!rst_n || !core_run) begin
      compare_valid_q <= 1'b0;
      merge_valid_q <= 1'b0;
    end else begin
      if (fifo_pop) begin
        compare_valid_q <= 1'b1;
      end else if (compare_advance) begin
        compare_valid_q <= 1'b0;
      end
      if (compare_advance) begin
        merge_valid_q <= 1'b1;
      end else if (merge_go) begin
        merge_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      compare_q <= fifo_word;
    end
    if (compare_advance) begin
      merge_q <= compare_q;
      merge_hit_q <= compare_hit;
    end
  end

  // Compare stage, against the open line as the merge stage will leave it.
  // Outside the merge stage a line only stops taking beats when its idle timer
  // runs out, and the timer waits while a beat of its plane is in the
  // pipeline, so the result still holds when the beat reaches the merge stage.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      compare_on_plane[p] = compare_q.plane == 2'(p);
      open_hit[p] = line_valid_q[p] && !line_sealed_q[p] && compare_q.line == line_addr_q[p];
    end
  end

  assign ahead_same_plane = merge_valid_q && merge_q.write && merge_q.plane == compare_q.plane;
  assign ahead_fence = merge_valid_q && merge_q.fence && merge_q.last;
  assign compare_hit = !ahead_fence
                       && (ahead_same_plane ? compare_q.line == merge_q.line && !merge_full
                                            : |(open_hit & compare_on_plane));

  // Merge stage
  always_comb begin
    plane_mask = 4'd0;
    for (int p = 0; p < 3; p++) begin
      merge_on_plane[p] = merge_q.plane == 2'(p);
      if (merge_on_plane[p]) begin
        plane_mask = plane_mask | line_mask_q[p];
      end
    end
  end

  assign plane_valid = |(line_valid_q & merge_on_plane);
  assign can_merge = merge_q.write && merge_hit_q;
  assign beat_bit = 4'd1 << merge_q.beat;
  assign merged_mask = (can_merge ? plane_mask : 4'd0) | beat_bit;
  assign merge_full = can_merge && merged_mask == 4'hf;
  assign fence_end = merge_q.fence && merge_q.last;
  assign stamp = cfg_now + {1'b0, cfg_budget};

  // A beat that opens a line waits for the close path even when its plane has
  // no open line, which keeps the plane state out of this decision.
  assign close_ready = buffer_space && ring_space;
  assign merge_go = merge_valid_q && core_run && !fence_pending_q
                    && (!merge_q.write || merge_hit_q || close_ready);
  assign fence_seal = merge_go && fence_end;
  assign fence_done = fence_pending_q && !(|line_valid_q);

  // Close path: the merge stage's own plane first, then sealed lines
  assign sealed_lines = line_valid_q & line_sealed_q;

  always_comb begin
    close_select = 3'd0;
    if (merge_go && merge_q.write && !merge_hit_q && plane_valid) begin
      close_select = merge_on_plane;
    end else if (close_ready) begin
      if (sealed_lines[0]) begin
        close_select = 3'b001;
      end else if (sealed_lines[1]) begin
        close_select = 3'b010;
      end else if (sealed_lines[2]) begin
        close_select = 3'b100;
      end
    end
  end

  always_comb begin
    close_data = '0;
    close_addr = '0;
    close_mask = '0;
    close_deadline = '0;
    for (int p = 0; p < 3; p++) begin
      if (close_select[p]) begin
        close_data = close_data | line_data_q[p];
        close_addr = close_addr | line_addr_q[p];
        close_mask = close_mask | line_mask_q[p];
        close_deadline = close_deadline | line_deadline_q[p];
      end
    end
  end

  assign alloc = |close_select;

  // Open lines
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      beat_pending[p] = (compare_valid_q && compare_on_plane[p])
                        || (merge_valid_q && merge_on_plane[p]);
      timeout[p] = line_valid_q[p] && !line_sealed_q[p] && cfg_idle != 10'd0
                   && line_timer_q[p] >= cfg_idle - 10'd1 && !beat_pending[p];
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_line
    logic touch;
    logic open_new;
    logic clk_open;

    assign touch = merge_go && merge_q.write && merge_on_plane[p];
    assign open_new = touch && !can_merge;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_valid_q[p] <= 1'b0;
        line_sealed_q[p] <= 1'b0;
      end else begin
        if (open_new) begin
          line_valid_q[p] <= 1'b1;
        end else if (close_select[p]) begin
          line_valid_q[p] <= 1'b0;
        end
        if (touch) begin
          line_sealed_q[p] <= merge_full || fence_end;
        end else if (fence_seal || core_flush || timeout[p]) begin
          line_sealed_q[p] <= 1'b1;
        end
      end
    end

    // Line address and deadline, loaded when the line opens
    iocb_clock_gate u_gate (
      .clk       (clk),
      .enable    (open_new),
      .test_mode (scan_en),
      .gclk      (clk_open)
    );

    always_ff @(posedge clk_open) begin
      line_addr_q[p] <= merge_q.line;
      line_deadline_q[p] <= stamp;
    end

    always_ff @(posedge clk) begin
      if (touch) begin
        line_mask_q[p] <= merged_mask;
        line_timer_q[p] <= 10'd0;
      end else if (line_valid_q[p] && !line_sealed_q[p] && line_timer_q[p] != 10'h3ff) begin
        line_timer_q[p] <= line_timer_q[p] + 10'd1;
      end
    end

    // Line data, one bank a beat
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic clk_beat;

      iocb_clock_gate u_gate (
        .clk       (clk),
        .enable    (touch && merge_q.beat == 2'(b)),
        .test_mode (scan_en),
        .gclk      (clk_beat)
      );

      always_ff @(posedge clk_beat) begin
        line_data_q[p][128*b +: 128] <= merge_q.data;
      end
    end
  end

  // A fence closes every open line after its last beat, and its release is
  // queued once they have all taken their slots.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_run) begin
      fence_pending_q <= 1'b0;
    end else if (fence_seal) begin
      fence_pending_q <= 1'b1;
    end else if (fence_done) begin
      fence_pending_q <= 1'b0;
    end
  end

  assign release_push = core_run && ((merge_go && merge_q.last && !merge_q.fence) || fence_done);
  assign release_fence = fence_pending_q;

  // Write buffer
  assign row_second = row_state_q == ROW0 && ack_q;
  assign buffer_space = !buffer_valid_q || row_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= 1'b0;
      buffer_new_q <= 1'b0;
    end else begin
      buffer_new_q <= alloc;
      if (alloc) begin
        buffer_valid_q <= 1'b1;
      end else if (row_second) begin
        buffer_valid_q <= 1'b0;
      end
    end
  end

  // Buffer contents, loaded on allocation
  iocb_clock_gate u_gate_buffer (
    .clk       (clk),
    .enable    (alloc),
    .test_mode (scan_en),
    .gclk      (clk_buffer)
  );

  always_ff @(posedge clk_buffer) begin
    buffer_data_q <= close_data;
    buffer_addr_q <= close_addr;
    buffer_mask_q <= close_mask;
    buffer_deadline_q <= close_deadline;
    buffer_slot_q <= ring_tail;
  end

  assign slot_write = buffer_new_q;
  assign slot_index = buffer_slot_q;
  assign slot_addr = buffer_addr_q;
  assign slot_mask = buffer_mask_q;
  assign slot_deadline = buffer_deadline_q;

  // Row writer. A request stays on the outputs until its acknowledge has been
  // captured, and the top writes each tag only once.
  assign row_start = buffer_valid_q && (row_state_q == IDLE || (row_state_q == ROW1 && ack_q));
  assign line_ready = row_state_q == ROW1 && ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      row_state_q <= IDLE;
      row_valid_q <= 1'b0;
      row_tag_q <= 1'b0;
      row_index_q <= 6'd0;
    end else begin
      ack_q <= ram_wr_ack;
      if (row_start) begin
        row_state_q <= ROW0;
        row_valid_q <= 1'b1;
        row_tag_q <= !row_tag_q;
        row_index_q <= {buffer_slot_q, 1'b0};
      end else if (row_second) begin
        row_state_q <= ROW1;
        row_tag_q <= !row_tag_q;
        row_index_q <= {buffer_slot_q, 1'b1};
      end else if (line_ready) begin
        row_state_q <= IDLE;
        row_valid_q <= 1'b0;
      end
    end
  end

  // Row data. The gate opens at the start of either row, and the two starts
  // never coincide, so row_start alone picks the half.
  iocb_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (row_start || row_second),
    .test_mode (scan_en),
    .gclk      (clk_row)
  );

  always_ff @(posedge clk_row) begin
    row_data_q <= row_start ? buffer_data_q[255:0] : buffer_data_q[511:256];
  end

  assign ram_wr_valid = row_valid_q;
  assign ram_wr_tag = row_tag_q;
  assign ram_wr_row = row_index_q;
  assign ram_wr_data = row_data_q;

  assign merge_idle = !(|line_valid_q) && !compare_valid_q && !merge_valid_q && !fence_pending_q;
  assign busy = !fifo_empty || compare_valid_q || merge_valid_q || |line_valid_q || fence_pending_q
                || buffer_valid_q || buffer_new_q || row_state_q != IDLE || ack_q;

  // Checks
  assert property (@(posedge clk) disable iff (!checks_on)
    !(merge_valid_q && merge_q.write && merge_hit_q)
    || (plane_valid && !(|(line_sealed_q & merge_on_plane))))
    else $error("line merge: beat matched a line that has since closed");

  assert property (@(posedge clk) disable iff (!checks_on)
    !ram_wr_ack || row_valid_q)
    else $error("line merge: row acknowledge with no row write waiting");

endmodule
