// ============================================================================
// orf_allocator.sv  Operation choice, replay push and collector allocation
// ============================================================================

module orf_allocator
  import orf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 intake_valid,
  input  iq_entry_t                            intake_op,
  input  logic                                 replay_valid,
  input  iq_entry_t                            replay_op,
  input  logic [REPLAY_DEPTH-1:0]              replay_entry_valid,
  input  logic [REPLAY_DEPTH-1:0][WARP_W-1:0]  replay_entry_warp,
  input  logic                                 replay_full,
  input  logic [BANKS-1:0]                     awake,
  input  logic [BANKS-1:0][DELAY_W-1:0]        wake_count,
  input  logic [BANKS-1:0]                     wake_request,
  input  logic [BANKS-1:0][DELAY_W-1:0]        start_count,
  input  logic [BANKS-1:0][BANKS-1:0]          start_later,
  input  logic [RESULT_DEPTH-1:0]              tag_valid,
  input  logic [RESULT_DEPTH-1:0][ADDR_W-1:0]  tag_addr,
  input  logic [NUM_COLLECTORS-1:0]            collector_free,
  input  logic                                 ordy_pop,
  output logic                                 alloc_valid,
  output logic [NUM_COLLECTORS-1:0]            alloc_collector,
  output logic [COLL_W-1:0]                    alloc_coll,
  output logic [OUT_W-1:0]                     alloc_out,
  output iq_entry_t                            alloc_op,
  output logic                                 intake_pop,
  output logic                                 replay_push,
  output logic                                 replay_pop,
  output logic [DELAY_W-1:0]                   hint_delay
);

  localparam int COUNT_W = $clog2(OUT_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Bank readiness
  // --------------------------------------------------------------------------

  function automatic logic banks_awake(input logic [SOURCES-1:0] src_valid,
                                       input logic [SOURCES-1:0][BANK_W-1:0] src_bank,
                                       input logic [BANKS-1:0] mask);
    banks_awake = 1'b1;
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (src_valid[s] && (src_bank[s] == BANK_W'(b)) && !mask[b]) begin
          banks_awake = 1'b0;
        end
      end
    end
  endfunction

  // An exit waits while a result of its warp is still queued for the cache.
  function automatic logic exit_blocked(input logic exit_op,
                                        input logic [WARP_W-1:0] warp,
                                        input logic [RESULT_DEPTH-1:0] valid,
                                        input logic [RESULT_DEPTH-1:0][ADDR_W-1:0] addr);
    exit_blocked = 1'b0;
    for (int j = 0; j < RESULT_DEPTH; j++) begin
      if (exit_op && valid[j] && (addr[j][ADDR_W-1 -: WARP_W] == warp)) begin
        exit_blocked = 1'b1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Candidate choice
  // --------------------------------------------------------------------------

  logic                    replay_ready;
  logic                    intake_banks_awake;
  logic                    warp_in_replay;
  logic                    intake_to_replay;
  logic                    replay_exit_wait;
  logic                    intake_exit_wait;
  logic                    exit_wait;
  logic                    try_alloc;
  logic                    room;
  logic [COUNT_W-1:0]      out_count_q;
  logic [OUT_W-1:0]        out_index_q;

  // A replayed operation with all banks awake goes first, and the intake
  // head waits in that cycle. An intake head of a warp that still has an
  // entry in the replay queue follows it there, to keep warp order.
  always_comb begin
    replay_ready       = replay_valid
                         && banks_awake(replay_op.src_valid, replay_op.src_bank, awake);
    intake_banks_awake = banks_awake(intake_op.src_valid, intake_op.src_bank, awake);
    warp_in_replay     = 1'b0;
    for (int k = 0; k < REPLAY_DEPTH; k++) begin
      if (replay_entry_valid[k] && (replay_entry_warp[k] == intake_op.warp)) begin
        warp_in_replay = 1'b1;
      end
    end
    intake_to_replay = !replay_ready && intake_valid
                       && (warp_in_replay || !intake_banks_awake);
    replay_exit_wait = exit_blocked(replay_op.exit_op, replay_op.warp, tag_valid, tag_addr);
    intake_exit_wait = exit_blocked(intake_op.exit_op, intake_op.warp, tag_valid, tag_addr);
    exit_wait        = replay_ready ? replay_exit_wait : intake_exit_wait;
    try_alloc        = replay_ready || (intake_valid && !intake_to_replay);
    room             = (out_count_q < COUNT_W'(OUT_DEPTH)) || ordy_pop;
    alloc_valid      = try_alloc && !exit_wait && room && |collector_free;
    alloc_op         = replay_ready ? replay_op : intake_op;
    replay_push      = intake_to_replay && !replay_full;
    replay_pop       = alloc_valid && replay_ready;
    intake_pop       = replay_push || (alloc_valid && !replay_ready);
  end

  // --------------------------------------------------------------------------
  // Collector and output entry
  // --------------------------------------------------------------------------

  always_comb begin
    alloc_coll = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      alloc_collector[c] = alloc_valid && collector_free[c];
      for (int d = 0; d < c; d++) begin
        alloc_collector[c] = alloc_collector[c] && !collector_free[d];
      end
      if (alloc_collector[c]) begin
        alloc_coll |= COLL_W'(c);
      end
    end
    alloc_out = out_index_q;
  end

  // Allocated minus delivered operations, never above OUT_DEPTH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count_q <= '0;
      out_index_q <= '0;
    end else begin
      if (alloc_valid && !ordy_pop) begin
        out_count_q <= out_count_q + COUNT_W'(1);
      end else if (!alloc_valid && ordy_pop) begin
        out_count_q <= out_count_q - COUNT_W'(1);
      end
      if (alloc_valid) begin
        out_index_q <= (out_index_q == OUT_W'(OUT_DEPTH - 1)) ? '0 : out_index_q + OUT_W'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay hint
  // --------------------------------------------------------------------------

  // Largest countdown among the pushed operation's banks that are not awake.
  // Countdowns follow start order, so the bank of the operation that starts
  // last is picked by the start order, without comparing countdowns. A bank
  // requested in this cycle starts after every waking bank, and requests of
  // one cycle start in bank order.
  logic [BANKS-1:0]                op_banks;
  logic [BANKS-1:0]                op_waiting;
  logic [BANKS-1:0]                op_last;
  logic [BANKS-1:0][BANKS-1:0]     starts_after;
  logic [BANKS-1:0][DELAY_W-1:0]   bank_delay;

  always_comb begin
    op_banks = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (intake_op.src_valid[s] && (intake_op.src_bank[s] == BANK_W'(b))) begin
          op_banks[b] = 1'b1;
        end
      end
    end
    op_waiting = op_banks & ~awake;
    for (int b = 0; b < BANKS; b++) begin
      bank_delay[b] = wake_request[b] ? start_count[b] : wake_count[b];
      for (int a = 0; a < BANKS; a++) begin
        if (wake_request[b]) begin
          starts_after[b][a] = !wake_request[a] || (b > a);
        end else begin
          starts_after[b][a] = !wake_request[a] && start_later[b][a];
        end
      end
    end
    hint_delay = '0;
    for (int b = 0; b < BANKS; b++) begin
      op_last[b] = op_waiting[b];
      for (int a = 0; a < BANKS; a++) begin
        if (a != b) begin
          op_last[b] = op_last[b] && (!op_waiting[a] || starts_after[b][a]);
        end
      end
      hint_delay |= bank_delay[b] & {DELAY_W{op_last[b]}};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_valid && !ordy_pop && out_count_q >= COUNT_W'(OUT_DEPTH)))
        else $error("output FIFO count above OUT_DEPTH");
      assert (!(ordy_pop && out_count_q == '0))
        else $error("output FIFO delivery with nothing allocated");
      assert (!(replay_push && replay_pop))
        else $error("replay push and pop in one cycle");
    end
  end

endmodule
