// ============================================================================
// orf_bank.sv  One register bank with its sleep wrapper
// ============================================================================

module orf_bank
  import orf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   wake,
  input  logic                   sleep,
  input  logic                   read_valid,
  input  logic [ROW_W-1:0]       read_row,
  input  logic                   write_valid,
  input  logic [ROW_W-1:0]       write_row,
  input  logic [SLICE_LANES-1:0] write_lanes,
  input  logic [SLICE_BITS-1:0]  write_data,
  output logic [SLICE_BITS-1:0]  read_data
);

  localparam int HALF_BITS  = SLICE_BITS / 2;
  localparam int HALF_LANES = SLICE_LANES / 2;

  logic                  awake;
  logic                  active;
  logic                  bank_clk;
  logic                  read_enable;
  logic [1:0]            write_enable;
  logic [SLICE_BITS-1:0] write_mask;

  // --------------------------------------------------------------------------
  // Awake flag
  // --------------------------------------------------------------------------

  // Kept out of the scan chains and cleared while shifting. A scanned flag
  // would open the bank clock at the capture edge after any load, for up to
  // every bank at once.
  always_ff @(posedge clk) begin
    if (!rst_n || scan_en) begin
      awake <= 1'b0;
    end else if (wake) begin
      awake <= 1'b1;
    end else if (sleep) begin
      awake <= 1'b0;
    end
  end

  // Shifting must neither open the bank clock nor enable the arrays
  assign active = awake && !scan_en;

  orf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .gated_clk (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Enables and lane mask
  // --------------------------------------------------------------------------

  assign read_enable = read_valid && active;

  always_comb begin
    for (int j = 0; j < SLICE_LANES; j++) begin
      write_mask[32*j +: 32] = {32{write_lanes[j]}};
    end
  end

  // A macro whose two lanes are both masked off is not written
  assign write_enable[0] = write_valid && active && |write_lanes[HALF_LANES-1:0];
  assign write_enable[1] = write_valid && active && |write_lanes[SLICE_LANES-1:HALF_LANES];

  // --------------------------------------------------------------------------
  // Lo and hi macros
  // --------------------------------------------------------------------------

  orf_sram u_lo (
    .clk          (bank_clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .write_enable (write_enable[0]),
    .write_row    (write_row),
    .write_data   (write_data[HALF_BITS-1:0]),
    .write_mask   (write_mask[HALF_BITS-1:0]),
    .read_data    (read_data[HALF_BITS-1:0])
  );

  orf_sram u_hi (
    .clk          (bank_clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .write_enable (write_enable[1]),
    .write_row    (write_row),
    .write_data   (write_data[SLICE_BITS-1:HALF_BITS]),
    .write_mask   (write_mask[SLICE_BITS-1:HALF_BITS]),
    .read_data    (read_data[SLICE_BITS-1:HALF_BITS])
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && (read_valid || write_valid)) begin
      access_awake: assert (awake)
        else $error("bank access while asleep");
    end
  end

endmodule
