// ============================================================================
// orf_result_buffer.sv  Result data waiting for its cache entry
// ============================================================================

module orf_result_buffer
  import orf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [SLICE_BITS-1:0] push_data,
  input  logic                  pop,
  output logic [SLICE_BITS-1:0] head_data
);

  logic [RESULT_DEPTH-1:0]                 write_slot;
  logic [RESULT_DEPTH-1:0]                 read_slot;
  logic [RESULT_DEPTH-1:0]                 occupied;
  logic [RESULT_DEPTH-1:0][SLICE_BITS-1:0] entry_data;
  logic                                    full;
  logic                                    filled;
  logic                                    push_accept;
  logic                                    pop_accept;

  // --------------------------------------------------------------------------
  // One-hot pointers and occupancy
  // --------------------------------------------------------------------------

  assign full        = |(occupied & write_slot);
  assign filled      = |(occupied & read_slot);
  assign push_accept = push && !full;
  assign pop_accept  = pop && filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= RESULT_DEPTH'(1);
      read_slot  <= RESULT_DEPTH'(1);
      occupied   <= '0;
    end else begin
      if (push_accept) begin
        write_slot <= {write_slot[RESULT_DEPTH-2:0], write_slot[RESULT_DEPTH-1]};
      end
      if (pop_accept) begin
        read_slot <= {read_slot[RESULT_DEPTH-2:0], read_slot[RESULT_DEPTH-1]};
      end
      occupied <= (occupied & ~({RESULT_DEPTH{pop_accept}} & read_slot))
                | ({RESULT_DEPTH{push_accept}} & write_slot);
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (push_accept && write_slot[i]) begin
        entry_data[i] <= push_data;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      head_data = head_data | ({SLICE_BITS{read_slot[i]}} & entry_data[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      no_overflow: assert (!full)
        else $error("result buffer overflow");
    end
    if (rst_n && pop) begin
      no_empty_pop: assert (filled)
        else $error("result buffer popped while empty");
    end
  end

endmodule
