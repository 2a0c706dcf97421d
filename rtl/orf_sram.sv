// ============================================================================
// orf_sram.sv  Wrapper of one 128x64 register file macro
// ============================================================================

// The read port takes the bank clock, which runs while the bank is awake.
// The write port takes the macro's own write gate, which passes an edge
// only for a write to this macro or for the wake edges of its bank
// (specification, section 5.6).
module orf_sram
  import orf_pkg::*;
(
  input  logic                    read_clk,
  input  logic                    write_clk,
  input  logic                    read_enable,
  input  logic [ROW_W-1:0]        read_row,
  input  logic                    write_enable,
  input  logic [ROW_W-1:0]        write_row,
  input  logic [SLICE_BITS/2-1:0] write_data,
  input  logic [SLICE_BITS/2-1:0] write_mask,
  output logic [SLICE_BITS/2-1:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The macro returns the old word here, but the scheduler must never ask for it
  always_ff @(posedge read_clk) begin
    if (read_enable && write_enable) begin
      no_same_row: assert (read_row != write_row)
        else $error("read and write of row %0d at one edge", read_row);
    end
  end

endmodule
