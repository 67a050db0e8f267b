// Stream FIFO: eight beats written on the stream clock, read on the core clock
module iocb_strm_fifo #(
  parameter int WIDTH = 169
) (
  input  logic             clk_strm,
  input  logic             clk_core,
  input  logic             clk_gated,
  input  logic             strm_checks_on,
  input  logic             core_checks_on,
  input  logic             scan_en,

  // stream side
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             strm_run,
  input  logic             strm_clear,
  output logic [3:0]       occupancy,

  // core side
  input  logic             pop,
  input  logic             core_run,
  input  logic             core_clear,
  output logic             empty,
  output logic             write_pointer_zero,
  output logic [WIDTH-1:0] head_word
);

  // Each entry is loaded on a gated clock of its own.
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][WIDTH-1:0] entry_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]       write_binary_q;
  logic [3:0]       write_gray_q;
  logic [3:0]       write_gray_seen;
  logic [3:0]       read_binary_q;
  logic [3:0]       read_gray_q;
  logic [3:0]       read_gray_seen;
  logic [3:0]       read_binary_seen;
  logic [3:0]       write_binary_next;
  logic [3:0]       read_binary_next;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // Storage, one clock gate an entry
  // The gates are held open by scan_en alone, since an entry has no enable of
  // its own and test_mode may be high in function.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic clk_entry;

    iocb_clock_gate u_gate (
      .clk       (clk_strm),
      .enable    (push && write_binary_q[2:0] == 3'(i)),
      .test_mode (scan_en),
      .gclk      (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_q[i] <= push_word;
    end
  end

  // Write pointer, cleared only by the handshake
  assign write_binary_next = write_binary_q + 4'd1;

  always_ff @(posedge clk_strm) begin
    if (strm_clear) begin
      write_binary_q <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (push) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= to_gray(write_binary_next);
    end
  end

  iocb_sync #(.WIDTH(4)) u_read_sync (
    .clk (clk_strm),
    .d   (read_gray_q),
    .q   (read_gray_seen)
  );

  assign read_binary_seen = from_gray(read_gray_seen);
  assign occupancy = write_binary_q - read_binary_seen;

  // Read pointer, cleared only by the handshake
  assign read_binary_next = read_binary_q + 4'd1;

  always_ff @(posedge clk_gated) begin
    if (core_clear) begin
      read_binary_q <= 4'd0;
      read_gray_q <= 4'd0;
    end else if (pop) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= to_gray(read_binary_next);
    end
  end

  iocb_sync #(.WIDTH(4)) u_write_sync (
    .clk (clk_core),
    .d   (write_gray_q),
    .q   (write_gray_seen)
  );

  assign empty = write_gray_seen == read_gray_q;
  assign write_pointer_zero = write_gray_seen == 4'd0;

  // The word at the read pointer was written before the pointer that covers
  // it reached this side, so it is stable when sampled.
  assign head_word = entry_q[read_binary_q[2:0]];

  // Checks
  assert property (@(posedge clk_strm) disable iff (!strm_checks_on)
    !push || (strm_run && occupancy < 4'd8))
    else $error("stream FIFO: write while the core side does not run or the FIFO is full");

  assert property (@(posedge clk_strm) disable iff (!strm_checks_on)
    !(strm_clear && push))
    else $error("stream FIFO: write during a clear");

  assert property (@(posedge clk_gated) disable iff (!core_checks_on)
    !pop || (core_run && !empty && !core_clear))
    else $error("stream FIFO: read while the stream side is not running or the FIFO is empty");

endmodule
