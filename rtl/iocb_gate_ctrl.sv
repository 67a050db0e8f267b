// Enable registers and regional gates of the line store and the scheduler
module iocb_gate_ctrl (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [7:0] write_valid,
  input  logic [7:0] read_enable,
  input  logic       read_in_flight,
  input  logic       data_busy,
  input  logic [7:0] head_valid,
  input  logic       sched_busy,
  output logic       store_open,
  output logic       clk_store,
  output logic       clk_sched
);

  logic store_enable_q;
  logic sched_enable_q;

  // Both registers reset to 1 so that the regions behind them see the reset.
  // The line store also stays open for its own reads, up to the edge that
  // loads the registers beside the SRAMs.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      store_enable_q <= 1'b1;
      sched_enable_q <= 1'b1;
    end else begin
      store_enable_q <= (|write_valid) | data_busy | (|read_enable) | read_in_flight;
      sched_enable_q <= (|head_valid) | sched_busy;
    end
  end

  assign store_open = store_enable_q;

  // Regional gates
  iocb_clock_gate u_gate_store (
    .clk       (clk_core),
    .enable    (store_enable_q),
    .test_mode (test_mode),
    .gclk      (clk_store)
  );

  iocb_clock_gate u_gate_sched (
    .clk       (clk_core),
    .enable    (sched_enable_q),
    .test_mode (test_mode),
    .gclk      (clk_sched)
  );

endmodule
