// ============================================================================
// orf_credit.sv  Result credits after reset and on return
// ============================================================================

module orf_credit
  import orf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic credit_return,
  output logic res_credit
);

  localparam int WAIT_W = $clog2(CREDIT_DELAY + 1);
  localparam int OWED_W = $clog2(RESULT_DEPTH + 1);

  logic [WAIT_W-1:0] wait_count;
  logic [OWED_W-1:0] owed;
  logic              start;
  logic              send_owed;

  // --------------------------------------------------------------------------
  // Start delay
  // --------------------------------------------------------------------------

  assign start = (wait_count == WAIT_W'(CREDIT_DELAY - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (wait_count != WAIT_W'(CREDIT_DELAY)) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Credit register
  // --------------------------------------------------------------------------

  // A returned credit goes out one edge after the scheduler's credit flop, so
  // the loop from a result to its reused credit stays within RESULT_DEPTH
  // cycles. Initial credits wait in a counter for cycles without a return.
  assign send_owed = (owed != '0) && !credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed       <= '0;
      res_credit <= 1'b0;
    end else begin
      owed       <= owed - OWED_W'(send_owed) + (start ? OWED_W'(RESULT_DEPTH) : '0);
      res_credit <= credit_return || (owed != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks wait for a known reset, because the reset synchronizer is
  // unknown for two edges after power-up.
  owed_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) owed <= OWED_W'(RESULT_DEPTH))
    else $error("more initial result credits owed than RESULT_DEPTH");

endmodule
