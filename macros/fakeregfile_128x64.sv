// ============================================================================
// fakeregfile_128x64.sv  Behavioural model of the 128x64 register file macro
// ============================================================================

// The activity counts live in this file, not in the testbench, so that every
// bench that compiles the model without orf_tb still builds.
package orf_macro_watch_pkg;

  // The counts are read by the testbench only.
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int SLICES = 4;
  localparam int BANKS  = 6;
  localparam int MACROS = SLICES * BANKS * 2;

  // indexed by (slice * BANKS + bank) * 2 + half, lo macro at half 0
  int unsigned clock_edges [MACROS];
  int unsigned read_edges  [MACROS];
  int unsigned write_edges [MACROS];
  int unsigned collisions  [MACROS];
  bit          read_pin    [MACROS];
  bit          write_pin   [MACROS];
  int          instances   [MACROS];
  int          unplaced = 0;
  /* verilator lint_on UNUSEDSIGNAL */

  // Slice, bank and half from the instance path. RTL, flattened netlists and
  // the mutant netlist all keep u_sliceN, g_bank[N] and u_lo or u_hi in it.
  function automatic int place(input string path);
    int slice;
    int bank;
    int half;
    slice = -1;
    bank  = -1;
    half  = -1;
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "slice" && path.getc(i + 5) >= "0" && path.getc(i + 5) <= "9")
        slice = int'(path.getc(i + 5)) - int'("0");
      if (path.substr(i, i + 4) == "bank[" && path.getc(i + 5) >= "0" && path.getc(i + 5) <= "9")
        bank = int'(path.getc(i + 5)) - int'("0");
      if (path.substr(i, i + 3) == "u_lo")
        half = 0;
      if (path.substr(i, i + 3) == "u_hi")
        half = 1;
    end
    if (slice < 0 || slice >= SLICES || bank < 0 || bank >= BANKS || half < 0)
      return -1;
    return (slice * BANKS + bank) * 2 + half;
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // A read and a write of one row at one edge return the old data
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // --------------------------------------------------------------------------
  // Masked write port
  // --------------------------------------------------------------------------

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // --------------------------------------------------------------------------
  // Activity counts
  // --------------------------------------------------------------------------

  int index = -1;

  // The counters are shared by every instance, so they count at once.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off LATCH */
  initial begin
    index = orf_macro_watch_pkg::place($sformatf("%m"));
    if (index < 0)
      orf_macro_watch_pkg::unplaced++;
    else
      orf_macro_watch_pkg::instances[index]++;
  end

  always @(posedge rclk) begin
    if (index >= 0) begin
      orf_macro_watch_pkg::clock_edges[index]++;
      if (ren_in)
        orf_macro_watch_pkg::read_edges[index]++;
      if (ren_in && wen_in && raddr_in == waddr_in)
        orf_macro_watch_pkg::collisions[index]++;
    end
  end

  always @(posedge wclk) begin
    if (index >= 0 && wen_in)
      orf_macro_watch_pkg::write_edges[index]++;
  end

  always_comb begin
    if (index >= 0) begin
      orf_macro_watch_pkg::read_pin[index]  = ren_in === 1'b1;
      orf_macro_watch_pkg::write_pin[index] = wen_in === 1'b1;
    end
  end
  /* verilator lint_on LATCH */
  /* verilator lint_on BLKSEQ */

endmodule
