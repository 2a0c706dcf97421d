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
  input  logic [1:0]             write_go,
  input  logic [ROW_W-1:0]       write_row,
  input  logic [SLICE_LANES-1:0] write_lanes,
  input  logic [SLICE_BITS-1:0]  write_data,
  output logic [SLICE_BITS-1:0]  read_data
);

  localparam int HALF_BITS  = SLICE_BITS / 2;
  localparam int HALF_LANES = SLICE_LANES / 2;
  localparam int WAKE_W     = $clog2(WAKE_CYCLES);

  logic                  awake;
  logic                  active;
  logic                  bank_clk;
  logic                  wake_open;
  logic [WAKE_W-1:0]     wake_left;
  logic [1:0]            write_gate_enable;
  logic [1:0]            write_clk;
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
  // Write gates
  // --------------------------------------------------------------------------

  // Each macro's write clock passes the bank clock for an edge that samples
  // a write to that macro, and for the WAKE_CYCLES edges after the awake
  // flag rises, so that a macro leaving its sleep mode sees the same edges
  // on both clocks. write_go is registered from the command one edge before
  // the macro samples the write, and wake_open opens with the awake flag, so
  // each enable is one gate from a register. The gates hang behind the bank
  // gate, which holds scan_en, so they pass no edge while scan_en is high.
  always_ff @(posedge clk) begin
    if (!rst_n || scan_en) begin
      wake_open <= 1'b0;
      wake_left <= '0;
    end else if (wake && !awake) begin
      wake_open <= 1'b1;
      wake_left <= WAKE_W'(WAKE_CYCLES - 1);
    end else if (wake_left != '0) begin
      wake_left <= wake_left - WAKE_W'(1);
    end else begin
      wake_open <= 1'b0;
    end
  end

  assign write_gate_enable = write_go | {2{wake_open}};

  for (genvar h = 0; h < 2; h++) begin : g_write_gate
    orf_clock_gate u_write_gate (
      .clk       (bank_clk),
      .enable    (write_gate_enable[h]),
      .gated_clk (write_clk[h])
    );
  end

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
    .read_clk     (bank_clk),
    .write_clk    (write_clk[0]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .write_enable (write_enable[0]),
    .write_row    (write_row),
    .write_data   (write_data[HALF_BITS-1:0]),
    .write_mask   (write_mask[HALF_BITS-1:0]),
    .read_data    (read_data[HALF_BITS-1:0])
  );

  orf_sram u_hi (
    .read_clk     (bank_clk),
    .write_clk    (write_clk[1]),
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

  // Each write gate passes every edge that samples a write to its macro,
  // and the WAKE_CYCLES edges after the awake flag rises while the bank
  // stays awake, and no other edge. The history is kept here for the check
  // alone.
  logic                   awake_before;
  logic [WAKE_CYCLES-2:0] rose_before;
  logic                   rose;

  assign rose = awake && !awake_before;

  always_ff @(posedge clk) begin
    awake_before <= awake;
    rose_before  <= {rose_before[WAKE_CYCLES-3:0], rose};
  end

  for (genvar h = 0; h < 2; h++) begin : g_write_gate_check
    always_ff @(posedge clk) begin
      if (rst_n && active && write_enable[h]) begin
        write_gate_passes_write: assert (write_gate_enable[h])
          else $error("write gate %0d closed for a write to its macro", h);
      end
      if (rst_n && active && (rose || |rose_before)) begin
        write_gate_passes_wake: assert (write_gate_enable[h])
          else $error("write gate %0d closed for a wake edge", h);
      end
      if (rst_n && active && write_gate_enable[h]) begin
        write_gate_passes_no_other: assert (write_enable[h] || rose || |rose_before)
          else $error("write gate %0d open for an edge without a write or wake", h);
      end
    end
  end

endmodule
