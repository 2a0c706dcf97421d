// ============================================================================
// orf_lookahead.sv  Intake queue head and queued bank demand
// ============================================================================

module orf_lookahead
  import orf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [INTAKE_DEPTH-1:0]             iq_valid,
  input  iq_entry_t [INTAKE_DEPTH-1:0]        iq_data,
  input  logic [$clog2(INTAKE_DEPTH)-1:0]     iq_head,
  input  logic                                pop,
  output logic                                head_valid,
  output iq_entry_t                           head_op,
  output logic [BANKS-1:0]                    bank_demand
);

  localparam int PTR_W = $clog2(INTAKE_DEPTH);

  // --------------------------------------------------------------------------
  // Own head pointer
  // --------------------------------------------------------------------------

  // The top learns of a pop two edges later. Slots from the top's head up
  // to this pointer are taken already and left out of the queued view.
  logic [PTR_W-1:0]        head_q;
  logic [INTAKE_DEPTH-1:0] head_onehot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q        <= '0;
      head_onehot_q <= INTAKE_DEPTH'(1);
    end else if (pop) begin
      head_q        <= head_q + PTR_W'(1);
      head_onehot_q <= {head_onehot_q[INTAKE_DEPTH-2:0], head_onehot_q[INTAKE_DEPTH-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Head entry
  // --------------------------------------------------------------------------

  always_comb begin
    head_valid = |(head_onehot_q & iq_valid);
    head_op    = '0;
    for (int p = 0; p < INTAKE_DEPTH; p++) begin
      head_op |= iq_data[p] & {IQ_W{head_onehot_q[p]}};
    end
  end

  // --------------------------------------------------------------------------
  // Queued view and bank demand
  // --------------------------------------------------------------------------

  // A slot stays taken from its pop until the top's head has passed it.
  // The mask is registered, so a refilled slot may join the view one
  // cycle late, which only delays its early wake.
  logic [INTAKE_DEPTH-1:0]            taken_q;
  logic [INTAKE_DEPTH-1:0]            taken_next;
  logic [INTAKE_DEPTH-1:0][PTR_W-1:0] distance;
  logic [PTR_W-1:0]                   taken_count;
  logic [INTAKE_DEPTH-1:0]            queued;

  always_comb begin
    taken_count = head_q - iq_head;
    for (int p = 0; p < INTAKE_DEPTH; p++) begin
      distance[p]   = PTR_W'(p) - iq_head;
      taken_next[p] = (distance[p] < taken_count) || (pop && head_onehot_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else begin
      taken_q <= taken_next;
    end
  end

  always_comb begin
    queued      = iq_valid & ~taken_q;
    bank_demand = '0;
    for (int p = 0; p < INTAKE_DEPTH; p++) begin
      for (int s = 0; s < SOURCES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (queued[p] && iq_data[p].src_valid[s] && (iq_data[p].src_bank[s] == BANK_W'(b))) begin
            bank_demand[b] = 1'b1;
          end
        end
      end
    end
  end

endmodule
