// ============================================================================
// orf_wake_predictor.sv  Bank wake and sleep decisions from demand
// ============================================================================

module orf_wake_predictor
  import orf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [BANKS-1:0]    intake_demand,
  input  logic [BANKS-1:0]    replay_demand,
  input  logic [BANKS-1:0]    slot_demand,
  input  logic [BANKS-1:0]    dirty_demand,
  input  logic [BANKS-1:0]    result_demand,
  input  logic [BANKS-1:0]    awake,
  input  logic [BANKS-1:0]    asleep,
  input  logic [BANKS-1:0]    live_any,
  input  logic                sleep_enable,
  input  logic [7:0]          idle_limit,
  input  logic [BANKS-1:0]    bank_active,
  output logic [BANKS-1:0]    wake_request,
  output logic [BANKS-1:0]    sleep
);

  // --------------------------------------------------------------------------
  // Demand per bank
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] demand;

  assign demand = intake_demand | replay_demand | slot_demand | dirty_demand | result_demand;

  // --------------------------------------------------------------------------
  // Idle counters
  // --------------------------------------------------------------------------

  // Counts cycles without a bank read or write-back while awake, and
  // saturates at its top value.
  logic [BANKS-1:0][7:0] idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (!awake[b] || bank_active[b]) begin
          idle_q[b] <= '0;
        end else if (idle_q[b] != 8'hFF) begin
          idle_q[b] <= idle_q[b] + 8'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Wake and sleep
  // --------------------------------------------------------------------------

  // Every grant and write-back comes from demand named here (a slot request,
  // an intake or replay entry, a dirty entry), so a bank without demand has
  // no grant or write-back in this cycle and may sleep.
  always_comb begin
    wake_request = asleep & demand;
    for (int b = 0; b < BANKS; b++) begin
      sleep[b] = awake[b] && !demand[b] && sleep_enable
                 && (!live_any[b] || (idle_q[b] >= idle_limit));
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(sleep & bank_active)))
        else $error("sleep in a cycle with a grant or write-back");
    end
  end

endmodule
