// Core copy of the APB registers and the core side of the status crossing.
// The copy request arrives through a synchronizer. In the first cycle in which
// it is seen high the whole register set is taken straight from the pclk
// flip-flops, which hold still while the request is up, and the acknowledge is
// raised until the request falls. cfg_valid is low from core reset to the
// first copy after it.
module iocb_cfg_sync #(
  parameter logic [7:0] REVISION = 8'd0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             copy_request,
  output logic             copy_ack,
  input  logic [6:0]       reg_node_id,
  input  logic [6:0]       reg_hn0,
  input  logic [6:0]       reg_hn1,
  input  logic [5:0]       reg_hn_bit,
  input  logic [9:0]       reg_idle,
  input  logic [7:0][12:0] reg_budget,
  input  logic [7:0][12:0] reg_window,
  input  logic [7:0]       reg_class,

  output logic             cfg_valid,
  output logic [6:0]       cfg_node_id,
  output logic [6:0]       cfg_hn0,
  output logic [6:0]       cfg_hn1,
  output logic [5:0]       cfg_hn_bit,
  output logic [9:0]       cfg_idle,
  output logic [7:0][12:0] cfg_budget,
  output logic [7:0][12:0] cfg_window,
  output logic [7:0]       cfg_class,

  input  logic             tx_run,
  input  logic             rx_run,
  input  logic             rxsactive,
  input  logic             unexpected,
  input  logic             resp_err,
  input  logic             grant_unknown,
  // Read only from revision B on
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             retry_received,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             core_up,
  output logic [6:0]       core_status,
  output logic             core_retried
);

  logic request_sync;
  logic ack_q;
  logic take;
  logic valid_q;
  logic up_q;
  logic [5:0] status_q;

  // Copy handshake
  iocb_sync u_sync_request (
    .clk (clk),
    .d   (copy_request),
    .q   (request_sync)
  );

  assign take = request_sync & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (take) begin
        ack_q <= 1'b1;
        valid_q <= 1'b1;
      end else if (!request_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign copy_ack = ack_q;
  assign cfg_valid = valid_q;

  // Configuration copy
  // Reset to the register defaults, so that nothing downstream is unknown
  // before the first copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_node_id <= 7'h01;
      cfg_hn0 <= 7'h10;
      cfg_hn1 <= 7'h11;
      cfg_hn_bit <= 6'd12;
      cfg_idle <= 10'd64;
      for (int n = 0; n < 8; n++) begin
        cfg_budget[n] <= 13'd2048;
        cfg_window[n] <= 13'd256;
      end
      cfg_class <= '0;
    end else if (take) begin
      cfg_node_id <= reg_node_id;
      cfg_hn0 <= reg_hn0;
      cfg_hn1 <= reg_hn1;
      cfg_hn_bit <= reg_hn_bit;
      cfg_idle <= reg_idle;
      cfg_budget <= reg_budget;
      cfg_window <= reg_window;
      cfg_class <= reg_class;
    end
  end

  // Core up and status bits for pclk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q <= 1'b0;
      status_q <= '0;
    end else begin
      up_q <= 1'b1;
      status_q <= {grant_unknown, resp_err, unexpected, rxsactive, rx_run, tx_run};
    end
  end

  assign core_up = up_q;
  assign core_status = {status_q[5:3], valid_q, status_q[2:0]};

  // RETRIED, sticky until core reset (revision B)
  if (REVISION >= 8'd1) begin : g_retried
    logic retried_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retried_q <= 1'b0;
      end else if (retry_received) begin
        retried_q <= 1'b1;
      end
    end

    assign core_retried = retried_q;
  end else begin : g_no_retried
    assign core_retried = 1'b0;
  end

endmodule
