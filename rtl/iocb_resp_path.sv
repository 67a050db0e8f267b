// B releases from the core side to the stream side as a Gray count
module iocb_resp_path (
  input  logic clk_strm,
  input  logic clk_gated,
  input  logic strm_checks_on,

  // core side
  input  logic release_write,
  input  logic core_clear,

  // stream side
  input  logic strm_clear,
  input  logic consume,
  output logic available_one,
  output logic available_two
);

  logic [3:0] count_binary_q;
  logic [3:0] count_gray_q;
  logic [3:0] count_binary_next;
  logic [3:0] count_gray_seen;
  logic [3:0] received;
  logic [3:0] consumed_q;
  logic [3:0] available;

  // A count of eight writes at most is outstanding, so four bits wrap safely.
  assign count_binary_next = count_binary_q + 4'd1;

  always_ff @(posedge clk_gated) begin
    if (core_clear) begin
      count_binary_q <= 4'd0;
      count_gray_q <= 4'd0;
    end else if (release_write) begin
      count_binary_q <= count_binary_next;
      count_gray_q <= count_binary_next ^ (count_binary_next >> 1);
    end
  end

  iocb_sync #(.WIDTH(4)) u_count_sync (
    .clk (clk_strm),
    .d   (count_gray_q),
    .q   (count_gray_seen)
  );

  assign received = {count_gray_seen[3], ^count_gray_seen[3:2], ^count_gray_seen[3:1],
                      ^count_gray_seen[3:0]};

  always_ff @(posedge clk_strm) begin
    if (strm_clear) begin
      consumed_q <= 4'd0;
    end else if (consume) begin
      consumed_q <= consumed_q + 4'd1;
    end
  end

  assign available = received - consumed_q;
  assign available_one = available != 4'd0;
  assign available_two = available > 4'd1;

  // Checks
  assert property (@(posedge clk_strm) disable iff (!strm_checks_on)
    !consume || available_one)
    else $error("response path: B sent without a release");

endmodule
