// ============================================================================
// orf_rcache.sv  Result cache data of one slice
// ============================================================================

module orf_rcache
  import orf_pkg::*;
(
  input  logic                   clk,
  input  logic                   write_valid,
  input  logic [ENTRY_W-1:0]     write_entry,
  input  logic [SLICE_LANES-1:0] write_lanes,
  input  logic [SLICE_BITS-1:0]  write_data,
  input  logic [ENTRY_W-1:0]     read_entry,
  output logic [SLICE_BITS-1:0]  read_data,
  input  logic [ENTRY_W-1:0]     writeback_entry,
  output logic [SLICE_BITS-1:0]  writeback_data
);

  logic [CACHE_ENTRIES-1:0][SLICE_BITS-1:0] entry_data;

  // --------------------------------------------------------------------------
  // Lane write from the result buffer head
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      for (int j = 0; j < SLICE_LANES; j++) begin
        if (write_valid && write_entry == ENTRY_W'(e) && write_lanes[j]) begin
          entry_data[e][32*j +: 32] <= write_data[32*j +: 32];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  // Loads every cycle, the crossbar picks it only after a cache grant
  always_ff @(posedge clk) begin
    read_data <= entry_data[read_entry];
  end

  assign writeback_data = entry_data[writeback_entry];

endmodule
