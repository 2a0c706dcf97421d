// ============================================================================
// orf_reset_sync.sv  Reset pin synchronizer
// ============================================================================

module orf_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  output logic rst_n
);

  logic stage;

  // Both edges of the pin reset pass two flops, so the flops carry no reset
  always_ff @(posedge clk) begin
    stage <= pin_rst_n;
    rst_n <= stage;
  end

endmodule
