// Core time: 14-bit count of core cycles, wraps
module iocb_core_time (
  input  logic        clk,
  input  logic        rst_n,
  output logic [13:0] now
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 14'd1;
    end
  end

endmodule
