// ============================================================================
// orf_sync.sv  Two-flop synchronizer
// ============================================================================

module orf_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage    <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      stage    <= async_in;
      sync_out <= stage;
    end
  end

endmodule
