// ============================================================================
// orf_tb.sv  Self-checking top-level testbench of the register file
// ============================================================================

module orf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import orf_pkg::*;
  import orf_ref_pkg::*;
  import orf_stim_pkg::*;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic           clk            = 1'b0;
  logic           rst_n          = 1'b0;
  logic           reg_clk        = 1'b0;
  logic           reg_rst_n      = 1'b0;
  logic           op_valid_q     = 1'b0;
  logic [63:0]    op_data        = '0;
  logic           opd_ready      = 1'b0;
  logic           res_valid_q    = 1'b0;
  logic [39:0]    res_tag        = '0;
  logic [511:0]   res_data       = '0;
  logic           rp_req         = 1'b0;
  logic           rp_write       = 1'b0;
  logic [7:0]     rp_addr        = '0;
  logic [31:0]    rp_wdata       = '0;
  logic           scan_en        = 1'b0;
  logic [8:0]     scan_in        = '0;
  logic           sender_release = 1'b1;
  bit             sender_withhold = 1'b0;

  wire            op_valid;
  wire            op_ready;
  wire            hint_valid;
  wire [4:0]      hint_warp;
  wire [4:0]      hint_delay;
  wire            opd_valid;
  wire [4:0]      opd_warp;
  wire [15:0]     opd_id;
  wire [1535:0]   opd_data;
  wire            res_valid;
  wire            res_credit;
  wire            rp_ack;
  wire [31:0]     rp_rdata;
  wire [8:0]      scan_out;
  wire            sender_rst_n;

  // The operation source and the result sender are reset with the block, so
  // their valid drops as soon as rst_n falls.
  assign sender_rst_n = rst_n & sender_release;
  assign op_valid     = op_valid_q & rst_n;
  assign res_valid    = res_valid_q & sender_rst_n;

  orf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .op_valid   (op_valid),
    .op_data    (op_data),
    .op_ready   (op_ready),
    .hint_valid (hint_valid),
    .hint_warp  (hint_warp),
    .hint_delay (hint_delay),
    .opd_valid  (opd_valid),
    .opd_warp   (opd_warp),
    .opd_id     (opd_id),
    .opd_data   (opd_data),
    .opd_ready  (opd_ready),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_data   (res_data),
    .res_credit (res_credit),
    .rp_req     (rp_req),
    .rp_write   (rp_write),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings and clocks
  // --------------------------------------------------------------------------

  localparam int  ERROR_LIMIT    = 10;
  localparam int  STUCK_LIMIT    = 2000;
  localparam int  RP_TIMEOUT     = 40;
  localparam int  CREDIT_HISTORY = 256;
  localparam real REG_PERIOD_NS  = 10.0;

  // reg_clk edges lie 0.175 ns after a clk edge at 1.25 ns, never on one
  localparam real REG_PHASE_NS   = 3.3;

  // An exit is allocated one cycle after the move of its warp's last result
  // at the earliest. That credit is on the pin one edge after the move, and
  // an operand set four edges after its allocation.
  localparam int  EXIT_GAP       = 4;

  // A result accepted at edge t moves into the cache at t + 3 at the
  // earliest, and its credit reaches the pin one edge after the move, so
  // the sender samples it at t + 5 and reuses it at t + 6.
  localparam int  CREDIT_LOOP    = 6;

  real    period_ns = 1.25;
  int     seed      = 1;
  string  test_name = "workload";
  int     run_limit = 40000;

  // Both clocks keep their phase while held low, so a held clock resumes
  // on its own grid.
  bit clock_hold = 1'b0;
  bit clk_phase  = 1'b0;
  bit reg_phase  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_phase = ~clk_phase;
      clk = clk_phase && !clock_hold;
    end
  end

  // A run may move reg_clk against clk, as two asynchronous clocks drift,
  // by lengthening one low phase of reg_clk by reg_stretch_ns.
  real reg_stretch_ns = 0.0;

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      if (!reg_phase && reg_stretch_ns > 0.0) begin
        #(reg_stretch_ns);
        reg_stretch_ns = 0.0;
      end
      reg_phase = ~reg_phase;
      reg_clk = reg_phase && !clock_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  orf_random         random;
  orf_register_file  registers;
  orf_scoreboard     board;
  orf_regport_model  regmodel;
  orf_bank_model     bank_states;
  orf_warp_scheduler scheduler;
  orf_result_sender  sender;
  orf_operation      op_current;
  orf_result         res_current;

  // The design's assertions stay off until both resets have been low for
  // long enough to clear every register. From a random power-up state a
  // synchronized reset can read high for an edge or two before that.
  initial begin
    $assertoff;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random    = new(64'(seed));
    registers = new();
    board     = new();
    regmodel  = new();
    bank_states = new();
    scheduler = new(random);
    sender    = new();
    sender.owner = scheduler;
    op_current  = null;
    res_current = null;
  end

  longint      cycle               = 0;
  int          core_since          = 0;
  bit          core_closed         = 1'b1;
  int          reg_since           = 0;
  int          reg_low_edges       = 0;
  bit          reg_closed          = 1'b1;
  int          errors              = 0;

  // credits
  int          credit_balance      = 0;
  int          credits_lost        = 0;
  int          first_credit_since  = 0;
  int          credits_since_reset = 0;
  int          last_credit_since   = 0;
  bit          credits_in_a_row    = 1'b1;
  longint      results_accepted    = 0;
  longint      result_lateness_max = 0;
  longint      window_results      = 0;
  longint      credit_loop_sum     = 0;
  longint      credit_loop_count   = 0;
  longint      credit_loop_max     = 0;
  longint      result_cycles [$];

  // operations
  longint      ops_since_reset     = 0;
  longint      hints_since_reset   = 0;
  int          first_accept_since  = 0;
  longint      op_refused          = 0;
  longint      same_edge_reads     = 0;
  int          exits_right_after   = 0;
  int          exits_accepted      = 0;
  longint      last_result_cycle [WARPS];
  longint      results_since_reset = 0;
  longint      last_result_index [WARPS];
  longint      exit_freed_index [int];
  longint      credit_cycle [CREDIT_HISTORY];
  longint      offer_cycle         = 0;
  longint      exit_credit_gap_min = -1;
  longint      latency_max         = 0;
  int          latency_limit       = 0;
  int          result_queue        = 32;
  int          stuck               = 0;

  // held operand set
  bit          held_valid          = 1'b0;
  logic [4:0]  held_warp           = '0;
  logic [15:0] held_id             = '0;
  logic [1535:0] held_data       = '0;

  // opd_ready pattern
  int          stall_percent       = 0;
  int          stall_min           = 1;
  int          stall_max           = 4;
  int          stall_left          = 0;
  bit          ready_forced_low    = 1'b0;

  // throughput window
  bit          window_open         = 1'b0;
  longint      window_ops          = 0;
  longint      window_cycles       = 0;

  // register port
  bit          ack_seen            = 1'b0;
  logic [31:0] ack_rdata           = '0;
  bit          ack_forbidden       = 1'b0;
  longint      access_start        = 0;
  longint      access_end          = 0;

  // hints and deliveries seen by directed steps
  int          hint_warps [$];
  int          hint_delays [$];
  longint      hint_cycles [$];
  longint      last_delivery       = 0;

  initial begin
    for (int w = 0; w < WARPS; w++) begin
      last_result_cycle[w] = -100;
      last_result_index[w] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  // A run that counts its failures by check may raise the limit
  int          error_limit         = ERROR_LIMIT;

  function automatic void error(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // --------------------------------------------------------------------------
  // Clock cycle: transfers, checks and the next inputs
  // --------------------------------------------------------------------------

  function automatic void lose_core_state();
    board.clear();
    scheduler.clear();
    sender.clear();
    registers.forget_all();
    regmodel.core_reset();
    bank_states.core_reset(cycle);
    op_current          = null;
    res_current         = null;
    credit_balance      = 0;
    held_valid          = 1'b0;
    stuck               = 0;
    ops_since_reset     = 0;
    hints_since_reset   = 0;
    first_credit_since  = 0;
    first_accept_since  = 0;
    credits_since_reset = 0;
    last_credit_since   = 0;
    credits_in_a_row    = 1'b1;
    result_cycles.delete();
    results_since_reset = 0;
    exit_freed_index.delete();
    for (int w = 0; w < WARPS; w++)
      last_result_index[w] = 0;
  endfunction

  function automatic bit next_ready();
    if (ready_forced_low)
      return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_percent > 0 && random.chance(stall_percent)) begin
      stall_left = random.between(stall_min, stall_max) - 1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin : cycle_step
    orf_operation op;
    orf_result    result;
    bit           delivered_now;
    int           accepted_address;
    longint       latency;
    longint       freed;
    longint       returned;
    longint       gap;

    cycle++;
    if (!rst_n)
      core_since = 0;
    else if (core_since < 1_000_000)
      core_since++;
    core_closed = !rst_n || core_since <= 3;

    // ports closed from rst_n falling to the third edge after it rises
    if (core_closed && (op_ready !== 1'b0 || res_credit !== 1'b0 || opd_valid !== 1'b0 || hint_valid !== 1'b0))
      error($sformatf("port open in core reset: op_ready %b res_credit %b opd_valid %b hint_valid %b (%0d edges after release)",
                      op_ready, res_credit, opd_valid, hint_valid, core_since));

    if (!rst_n) begin
      lose_core_state();
      op_valid_q  <= 1'b0;
      res_valid_q <= 1'b0;
    end
    else begin
      bank_states.core_release();

      // result accepted
      accepted_address = -1;
      if (res_valid) begin
        credit_balance--;
        if (credit_balance < 0)
          error("res_valid without a credit");
        if (res_current == null) begin
          error("res_valid with no result behind it");
        end
        else begin
          accepted_address = address(res_current.warp, res_current.number);
          registers.apply(res_current.warp, res_current.number, res_current.lanes, res_current.data);
          board.result_arrived(res_current.warp, res_current.number, res_current.lanes, res_current.data);
          bank_states.result_accepted(res_current.warp, res_current.number, cycle);
          scheduler.result_accepted(res_current);
          last_result_cycle[res_current.warp] = cycle;
          results_accepted++;
          results_since_reset++;
          last_result_index[res_current.warp] = results_since_reset;
          if (window_open)
            window_results++;
          result_cycles.push_back(cycle);
        end
      end

      // credit returned
      if (res_credit) begin
        credits_since_reset++;
        if (first_credit_since == 0)
          first_credit_since = core_since;
        else if (credits_since_reset <= RESULT_DEPTH && core_since != last_credit_since + 1)
          credits_in_a_row = 1'b0;
        last_credit_since = core_since;
        if (credits_since_reset > RESULT_DEPTH) begin
          credit_cycle[(credits_since_reset - RESULT_DEPTH) % CREDIT_HISTORY] = cycle;
          bank_states.credit_returned(cycle);
        end
        if (credits_since_reset > RESULT_DEPTH && result_cycles.size() > 0) begin
          latency = cycle - result_cycles.pop_front();
          if (latency < CREDIT_LOOP - 1)
            error($sformatf("credit returned %0d edges after its result, before the result can be in the cache", latency));
          credit_loop_sum += latency;
          credit_loop_count++;
          if (latency > credit_loop_max)
            credit_loop_max = latency;
        end
        if (sender_rst_n) begin
          credit_balance++;
          sender.credits++;
          if (credit_balance > RESULT_DEPTH)
            error($sformatf("sender holds %0d credits, more than the %0d result entries", credit_balance, RESULT_DEPTH));
        end
        else begin
          credits_lost++;
        end
      end
      if (credits_since_reset >= RESULT_DEPTH + results_since_reset)
        bank_states.results_settled(cycle);

      // operation accepted
      if (op_valid && op_ready) begin
        op = op_current;
        if (op == null) begin
          error("op_valid with no operation behind it");
        end
        else begin
          if (op.exit_op && scheduler.owed[op.warp] != 0)
            error($sformatf("interface rule broken by the bench: exit of warp %0d accepted with %0d results outstanding",
                            op.warp, scheduler.owed[op.warp]));
          if (accepted_address >= 0 && op.reads(accepted_address))
            same_edge_reads++;
          board.accept(op, registers, cycle);
          bank_states.op_accepted(op, cycle);
          if (op.exit_op)
            bank_states.exit_accepted(op.warp, cycle);
          if (op.exit_op) begin
            registers.release_warp(op.warp);
            exit_freed_index[op.id] = last_result_index[op.warp];
            exits_accepted++;
            if (cycle - last_result_cycle[op.warp] == 1)
              exits_right_after++;
          end
          if (first_accept_since == 0)
            first_accept_since = core_since;
          op_current = null;
        end
      end
      if (op_valid && !op_ready)
        op_refused++;

      // operand set delivered
      if (opd_valid && !held_valid && !core_closed)
        offer_cycle = cycle;
      delivered_now = 1'b0;
      if (opd_valid && opd_ready && !core_closed) begin
        delivered_now = 1'b1;
        op = board.deliver(int'(opd_warp), int'(opd_id), opd_data, cycle);
        if (board.message != "")
          error(board.message);
        if (op != null) begin
          scheduler.delivered(op);
          bank_states.op_delivered(op, cycle);
          if (op.exit_op)
            bank_states.exit_delivered(op.warp, cycle);

          // exit behind the credit of its warp's last result
          if (op.exit_op && exit_freed_index.exists(op.id)) begin
            freed    = exit_freed_index[op.id];
            returned = credits_since_reset - RESULT_DEPTH;
            if (returned < freed) begin
              error($sformatf("exit %s left before the credit of its warp's last result (result %0d, %0d credits returned)",
                              op.describe(), freed, returned));
            end
            else if (freed > 0 && returned - freed < CREDIT_HISTORY) begin
              gap = offer_cycle - credit_cycle[freed % CREDIT_HISTORY];
              if (exit_credit_gap_min < 0 || gap < exit_credit_gap_min)
                exit_credit_gap_min = gap;
              if (gap < EXIT_GAP)
                error($sformatf("exit %s offered %0d edges after the credit of its warp's last result, %0d at the earliest",
                                op.describe(), gap, EXIT_GAP));
            end
            exit_freed_index.delete(op.id);
          end

          result = scheduler.returned_result(op, cycle);
          if (result != null)
            sender.scheduled.push_back(result);
          latency = cycle - op.accept_cycle;
          if (latency > latency_max)
            latency_max = latency;
          if (latency_limit > 0 && latency > latency_limit)
            error($sformatf("operand set %s took %0d cycles, limit %0d", op.describe(), latency, latency_limit));
          ops_since_reset++;
          last_delivery = cycle;
          if (window_open)
            window_ops++;
        end
      end

      // an offered operand set stays until taken
      if (held_valid && !core_closed) begin
        if (opd_valid !== 1'b1 || opd_warp !== held_warp || opd_id !== held_id || opd_data !== held_data)
          error($sformatf("operand set id %0d changed or withdrawn while opd_ready was low", held_id));
      end
      held_valid = opd_valid && !opd_ready && !core_closed;
      held_warp  = opd_warp;
      held_id    = opd_id;
      held_data  = opd_data;

      // replay hint
      if (hint_valid && !core_closed) begin
        hints_since_reset++;
        hint_warps.push_back(int'(hint_warp));
        hint_delays.push_back(int'(hint_delay));
        hint_cycles.push_back(cycle);
        if (!board.hint(int'(hint_warp), int'(hint_delay), cycle))
          error(board.message);
      end

      // progress
      if (delivered_now || board.waiting.size() == 0 || !opd_ready)
        stuck = 0;
      else
        stuck++;
      if (stuck == STUCK_LIMIT)
        error($sformatf("no operand set for %0d cycles with opd_ready high and %0d operations waiting",
                        STUCK_LIMIT, board.waiting.size()));
      if (window_open)
        window_cycles++;

      // next result
      result = null;
      if (sender_rst_n && !sender_withhold)
        result = sender.pick(cycle, random);
      res_current = result;
      if (result != null) begin
        if (result.due > 0 && cycle - result.due > result_lateness_max)
          result_lateness_max = cycle - result.due;
        scheduler.result_offered(result);
        res_valid_q <= 1'b1;
        res_tag     <= result.tag();
        res_data    <= result.data;
      end
      else begin
        res_valid_q <= 1'b0;
      end

      // Finished results wait in the execution units for credits. Once
      // result_queue of them wait, issue of new operations stops.
      scheduler.held = result_queue > 0 && sender.waiting_results(cycle) >= result_queue;

      // next operation, from the first cycle after the reset interval
      if (op_current == null && core_since >= 3) begin
        op = scheduler.next();
        op_current = op;
        if (op != null) begin
          op_valid_q <= 1'b1;
          op_data    <= op.encode();
        end
        else begin
          op_valid_q <= 1'b0;
        end
      end
    end

    opd_ready <= next_ready();
  end

  // --------------------------------------------------------------------------
  // Ports close at once when a reset pin falls
  // --------------------------------------------------------------------------

  always @(negedge rst_n) begin
    #0.05;
    if (op_ready !== 1'b0 || res_credit !== 1'b0 || opd_valid !== 1'b0 || hint_valid !== 1'b0)
      error("port still open 50 ps after rst_n fell");
  end

  always @(negedge reg_rst_n) begin
    #0.05;
    if (rp_ack !== 1'b0)
      error("rp_ack still high 50 ps after reg_rst_n fell");
  end

  // --------------------------------------------------------------------------
  // Bank macros against the bank states
  // --------------------------------------------------------------------------

  localparam int MACROS = orf_macro_watch_pkg::MACROS;

  function automatic longint macro_edge_total();
    longint total;
    total = 0;
    for (int m = 0; m < MACROS; m++)
      total += orf_macro_watch_pkg::clock_edges[m];
    return total;
  endfunction

  function automatic longint macro_count_total(input bit write);
    longint total;
    total = 0;
    for (int m = 0; m < MACROS; m++)
      total += write ? orf_macro_watch_pkg::write_edges[m] : orf_macro_watch_pkg::read_edges[m];
    return total;
  endfunction

  int unsigned seen_edges [MACROS];
  int unsigned seen_reads [MACROS];
  int unsigned seen_writes [MACROS];
  int unsigned seen_collisions [MACROS];
  int          run_edges [MACROS];
  longint      last_edge [MACROS];
  longint      watch_from   = -1;
  bit          watch_placed = 1'b0;
  longint      macro_starts = 0;
  longint      quiet_checks = 0;

  function automatic string macro_name(input int m);
    return $sformatf("slice %0d bank %0d %s macro", m / (2 * BANKS), (m / 2) % BANKS, m % 2 == 1 ? "hi" : "lo");
  endfunction

  // Each macro must be found once. From the first reset on, a bank that
  // the model has asleep sees no clock edge and no enable, at most two
  // physical banks start in a cycle, the first access comes at the fourth
  // edge of a started clock in slices 0 and 1 and the third in slices 2
  // and 3, and no row is read and written at one edge.
  always @(negedge clk) begin : macro_watch
    int  edges;
    int  accesses;
    int  bank;
    int  slice;
    int  started;
    bit  physical [SLICES][BANKS];

    if (!watch_placed) begin
      watch_placed = 1'b1;
      for (int m = 0; m < MACROS; m++)
        if (orf_macro_watch_pkg::instances[m] != 1)
          error($sformatf("%s found %0d times among the macro models", macro_name(m), orf_macro_watch_pkg::instances[m]));
      if (orf_macro_watch_pkg::unplaced != 0)
        error($sformatf("%0d macro models with no slice and bank in their instance names", orf_macro_watch_pkg::unplaced));
    end
    if (watch_from < 0 && bank_states.known)
      watch_from = cycle + 6;

    foreach (physical[k, b])
      physical[k][b] = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      slice    = m / (2 * BANKS);
      bank     = (m / 2) % BANKS;
      edges    = int'(orf_macro_watch_pkg::clock_edges[m] - seen_edges[m]);
      accesses = int'(orf_macro_watch_pkg::read_edges[m] - seen_reads[m])
               + int'(orf_macro_watch_pkg::write_edges[m] - seen_writes[m]);
      if (watch_from >= 0 && cycle >= watch_from) begin
        if (edges > 1)
          error($sformatf("%s saw %0d clock edges in one clk cycle", macro_name(m), edges));
        if (edges > 0 && run_edges[m] == 0) begin
          physical[slice][bank] = 1'b1;
          macro_starts++;
        end
        if (edges > 0 && bank_states.macro_quiet(bank, cycle))
          error($sformatf("%s clocked at edge %0d with bank %0d asleep", macro_name(m), cycle, bank));
        if (accesses > 0 && run_edges[m] + edges < (slice < SLICES / 2 ? 4 : 3))
          error($sformatf("%s accessed at edge %0d, the %0d. edge of its clock since it started",
                          macro_name(m), cycle, run_edges[m] + edges));
        if (orf_macro_watch_pkg::collisions[m] != seen_collisions[m])
          error($sformatf("%s read and written at one row at edge %0d", macro_name(m), cycle));
        if ((orf_macro_watch_pkg::read_pin[m] || orf_macro_watch_pkg::write_pin[m])
            && bank_states.macro_quiet(bank, cycle + 1))
          error($sformatf("%s enabled (read %b, write %b) before edge %0d with bank %0d asleep", macro_name(m),
                          orf_macro_watch_pkg::read_pin[m], orf_macro_watch_pkg::write_pin[m], cycle + 1, bank));
        if (bank_states.macro_quiet(bank, cycle))
          quiet_checks++;
      end
      if (edges > 0) begin
        last_edge[m] = cycle;
        if (run_edges[m] < 1000)
          run_edges[m] += edges;
      end
      else begin
        run_edges[m] = 0;
      end
      seen_edges[m]      = orf_macro_watch_pkg::clock_edges[m];
      seen_reads[m]      = orf_macro_watch_pkg::read_edges[m];
      seen_writes[m]     = orf_macro_watch_pkg::write_edges[m];
      seen_collisions[m] = orf_macro_watch_pkg::collisions[m];
    end
    started = 0;
    foreach (physical[k, b])
      started += physical[k][b];
    if (started > 2)
      error($sformatf("%0d physical banks started at edge %0d, at most 2 may", started, cycle));
  end

  // --------------------------------------------------------------------------
  // Register port across core resets (sections 6 and 8.3)
  // --------------------------------------------------------------------------

  // Each rising reg_clk edge is numbered and keeps the request that it
  // samples. A request is one rise of rp_req as the edges sample it, with
  // the fields sampled at its first edge. Below, F is the last edge before
  // rst_n falls, E3 and E5 are the third and fifth rising clk edges after
  // rst_n rises, and L is the last edge before E3.
  //
  // Three checks hold in every run. rp_ack rises only at an edge that
  // samples rp_req high. An rp_ack that is high when rst_n falls, or rises at
  // F+1 to F+3, is low after F+5, unless it acknowledges a held request's
  // access after the reset with read data from after it. rp_rdata never loads within one clk period
  // of a change of the read data register, before or after the loading edge.
  // The runs rp_reset_* switch on the rest (rpx_model):
  //
  //   * a rise at F+1 to F+3 is for a request first sampled by F, not before
  //     its third edge, and carries read data from before the reset, or from
  //     after it if the request is held and E5 has passed
  //   * no other rise comes after F and before E5, where a held request is
  //     performed
  //   * the request sampled at L is held, or, if L lies less than one clk
  //     period before E3, the one sampled at L-1, and SCRATCH then holds the
  //     write of either
  //   * a held request still high is acknowledged once, not before its own
  //     third edge and by the fourth edge after L or after the fall of the
  //     carried rp_ack, whichever is later, with read data from after E5
  //   * any other request is acknowledged at its third edge if rp_ack was low
  //     at its first edge
  //   * rp_ack falls at the third edge after rp_req falls unless it is
  //     carried

  localparam int RPX_HISTORY = 64;
  localparam int RPX_OPS_LAG = 3;

  localparam int RPX_ACK_LOW   = 0;
  localparam int RPX_ACK_EDGE  = 1;
  localparam int RPX_ACK_RESET = 2;
  localparam int RPX_ACK_FALL  = 3;
  localparam int RPX_RDATA     = 4;
  localparam int RPX_LOAD      = 5;
  localparam int RPX_CHECKS    = 6;
  localparam string RPX_CHECK_NAMES [RPX_CHECKS] = '{"ack_low_req", "ack_edge", "ack_in_reset", "ack_fall",
                                                     "rdata", "rdata_load"};

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    longint      first;       // edge that first samples it high
    longint      dropped;     // edge that first samples it low, 0 while high
    bit          raised_low;  // rp_ack low at its first edge
    longint      ops_low;     // the bench's operand sets at its first edge
    int          acks;        // since its first edge, or since E3 if held
    bit          early;       // acknowledged at F+1 to F+3
    int          reset;       // core reset that it may be held across, 0 none
    bit          late_told;
  } rpx_request_t;

  bit           rpx_model        = 1'b0;
  rpx_request_t rpx_requests [int];
  int           rpx_ids          = 0;
  int           rpx_current      = 0;
  longint       rpx_edge         = 0;
  real          rpx_time [RPX_HISTORY];
  int           rpx_sample [RPX_HISTORY];
  bit           rpx_ack          = 1'b0;
  bit           rpx_carry        = 1'b0;
  int           rpx_last_ack_id  = 0;
  int           rpx_fails [RPX_CHECKS];
  longint       rpx_acks_judged  = 0;
  longint       rpx_acks_early   = 0;
  longint       rpx_acks_held    = 0;
  longint       rpx_carried_held = 0;
  longint       rpx_early_after  = 0;
  longint       rpx_held_writes  = 0;
  logic [31:0]  rpx_scratch [$];
  bit           rpx_injected     = 1'b0;

  // latest core reset
  int           rs_index         = 0;
  bit           rs_open          = 1'b0;   // rst_n fallen, E5 not reached
  bit           rs_pending       = 1'b0;   // rst_n fallen, E3 not reached
  longint       rs_fall_edge     = 0;
  real          rs_fall_time     = 0.0;
  longint       rs_carry_rise    = 0;      // 0 if rp_ack was high as rst_n fell
  longint       rs_carry_fall    = 0;
  int           rs_clk_since     = 0;
  real          rs_e3_time       = 0.0;
  longint       rs_e3_edge       = 0;
  longint       rs_lo            = 0;
  int           rs_held [$];
  logic [31:0]  rs_scratch_before [$];
  longint       rs_ops_before    = 0;
  longint       rs_ops           = 0;

  real          rdl_change       = -1.0e6;
  real          rdl_load         = -1.0e6;
  longint       rdl_loads        = 0;
  longint       rdl_fired        = 0;
  real          rdl_closest      = 1.0e6;   // closest change either side of a load
  real          rdl_closest_load = 1.0e6;   // closest load after a change

  // The first rpx_print failures of each check are printed (+rpx_print=N)
  int           rpx_print        = 8;
  initial void'($value$plusargs("rpx_print=%d", rpx_print));

  function automatic void rpx_fail(input int check, input string text);
    rpx_fails[check]++;
    if (rpx_fails[check] <= rpx_print)
      error($sformatf("%s: %s", RPX_CHECK_NAMES[check], text));
    else
      errors++;
  endfunction

  function automatic string rpx_describe(input int id);
    if (id == 0)
      return "no request";
    return $sformatf("request %0d (%s %02h%s, first edge %0d)", id, rpx_requests[id].write ? "write" : "read",
                     rpx_requests[id].addr, rpx_requests[id].write ? $sformatf(" %08h", rpx_requests[id].wdata) : "",
                     rpx_requests[id].first);
  endfunction

  function automatic bit rpx_member(input logic [31:0] value, input logic [31:0] values [$]);
    foreach (values[i])
      if (values[i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string rpx_values_text(input logic [31:0] values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, i == 0 ? "" : " or ", $sformatf("%08h", values[i])};
    return text;
  endfunction

  function automatic string rpx_held_text();
    string text;
    text = "";
    foreach (rs_held[i])
      text = {text, i == 0 ? "" : " or ", rs_held[i] == 0 ? "none" :
              $sformatf("%s %0d", rpx_requests[rs_held[i]].write ? "write" : "read", rs_held[i])};
    return text;
  endfunction

  function automatic bit rpx_is_held(input int id);
    if (id == 0 || rs_pending || rpx_requests[id].reset != rs_index)
      return 1'b0;
    foreach (rs_held[i])
      if (rs_held[i] == id)
        return 1'b1;
    return 1'b0;
  endfunction

  // At E3 the requests sampled at the deciding edges may count as held, and
  // SCRATCH holds the write of a held one or its reset value
  function automatic void rpx_resolve();
    logic [31:0] effect;
    int          id;
    bit          seen;
    rs_lo = rs_e3_edge;
    if (rs_e3_time - rpx_time[rs_e3_edge % RPX_HISTORY] < period_ns)
      rs_lo--;
    rs_held.delete();
    for (longint e = rs_lo; e <= rs_e3_edge; e++) begin
      id   = rpx_sample[e % RPX_HISTORY];
      seen = 1'b0;
      foreach (rs_held[i])
        if (rs_held[i] == id)
          seen = 1'b1;
      if (!seen)
        rs_held.push_back(id);
    end
    rpx_scratch.delete();
    foreach (rs_held[i]) begin
      id     = rs_held[i];
      effect = '0;
      if (id != 0 && rpx_requests[id].write && rpx_requests[id].addr == RP_SCRATCH)
        effect = rpx_requests[id].wdata;
      if (!rpx_member(effect, rpx_scratch))
        rpx_scratch.push_back(effect);
      if (id != 0) begin
        rpx_requests[id].reset     = rs_index;
        rpx_requests[id].acks      = 0;
        rpx_requests[id].late_told = 1'b0;
      end
    end
    if (rs_held.size() == 1 && rs_held[0] != 0 && rpx_requests[rs_held[0]].write
        && rpx_requests[rs_held[0]].addr == RP_SCRATCH)
      rpx_held_writes++;
    rs_pending = 1'b0;
  endfunction

  // Last edge for the acknowledge of a held request, once any carried
  // rp_ack has fallen
  function automatic longint rpx_held_last();
    return (rs_carry_fall > rs_e3_edge ? rs_carry_fall : rs_e3_edge) + 4;
  endfunction

  // Read data of an acknowledge against SCRATCH's possible values and the
  // operand sets delivered from ops_low to ops_high
  function automatic bit rpx_data_ok(input int id, input logic [31:0] scratch [$], input longint ops_low,
                                     input longint ops_high);
    rpx_request_t r;
    longint       value;
    r     = rpx_requests[id];
    value = longint'(rp_rdata);
    if (r.write)
      return rp_rdata === '0;
    if (r.addr == RP_SCRATCH)
      return rpx_member(rp_rdata, scratch);
    if (r.addr == RP_OPS)
      return !$isunknown(rp_rdata) && value <= ops_high && value + RPX_OPS_LAG >= ops_low;
    return 1'b1;
  endfunction

  function automatic string rpx_data_text(input int id, input logic [31:0] scratch [$], input longint ops_low,
                                          input longint ops_high);
    if (rpx_requests[id].write)
      return "0";
    if (rpx_requests[id].addr == RP_SCRATCH)
      return $sformatf("SCRATCH %s", rpx_values_text(scratch));
    return $sformatf("%0d to %0d", ops_low > RPX_OPS_LAG ? ops_low - RPX_OPS_LAG : 0, ops_high);
  endfunction

  // An acknowledge rose at edge k with request id sampled high
  function automatic void rpx_judge_ack(input int id, input longint k);
    rpx_request_t r;
    bit           pre_reset;
    bit           post_reset;
    r = rpx_requests[id];
    rpx_acks_judged++;

    // an access performed before rst_n fell
    if (rs_index > 0 && k > rs_fall_edge && k <= rs_fall_edge + 3) begin
      rpx_acks_early++;
      if (r.first > rs_fall_edge || k < r.first + 3)
        rpx_fail(RPX_ACK_RESET, $sformatf("rp_ack rose at the %0d. edge after rst_n fell for %s, not performed before it",
                                          k - rs_fall_edge, rpx_describe(id)));
      else if (r.early || (r.acks > 0 && r.reset != rs_index))
        rpx_fail(RPX_ACK_RESET, $sformatf("rp_ack rose again at the %0d. edge after rst_n fell for %s",
                                          k - rs_fall_edge, rpx_describe(id)));
      rpx_requests[id].early = 1'b1;

      // A held request performed at E5 may already be acknowledged here,
      // with read data from after the reset
      pre_reset  = rpx_data_ok(id, rs_scratch_before, r.ops_low, rs_ops_before);
      post_reset = !rs_open && rpx_is_held(id) && k >= r.first + 3 && rpx_data_ok(id, rpx_scratch, rs_ops, ops_since_reset);
      if (!pre_reset && !post_reset)
        rpx_fail(RPX_RDATA, $sformatf("%s, acknowledged at the %0d. edge after rst_n fell, returns %08h, %s expected%s",
                                      rpx_describe(id), k - rs_fall_edge, rp_rdata,
                                      rpx_data_text(id, rs_scratch_before, r.ops_low, rs_ops_before),
                                      !rs_open && rpx_is_held(id) ?
                                        $sformatf(" from before the reset or %s from after it",
                                                  rpx_data_text(id, rpx_scratch, rs_ops, ops_since_reset)) : ""));
      if (post_reset && !pre_reset) begin
        rpx_early_after++;
        if (r.addr == RP_SCRATCH && !r.write) begin
          rpx_scratch.delete();
          rpx_scratch.push_back(rp_rdata);
        end
      end
      return;
    end

    if (rs_open) begin
      rpx_fail(RPX_ACK_RESET, $sformatf("rp_ack rose at the %0d. edge after rst_n fell, before E5, for %s, rp_rdata %08h",
                                        k - rs_fall_edge, rpx_describe(id), rp_rdata));
      rpx_requests[id].acks++;
      return;
    end

    if (rpx_is_held(id)) begin
      rpx_acks_held++;
      if (r.acks > 0)
        rpx_fail(RPX_ACK_RESET, $sformatf("rp_ack rose twice after core reset %0d for %s", rs_index, rpx_describe(id)));
      else if (!r.late_told && (k < r.first + 3 || k > rpx_held_last()))
        rpx_fail(RPX_ACK_EDGE, $sformatf("%s, held across core reset %0d, acknowledged at edge L+%0d (edges %0d to %0d allowed, L %0d)",
                                         rpx_describe(id), rs_index, k - rs_e3_edge, r.first + 3, rpx_held_last(), rs_e3_edge));
      if (!rpx_data_ok(id, rpx_scratch, rs_ops, ops_since_reset))
        rpx_fail(RPX_RDATA, $sformatf("%s, held across core reset %0d, returns %08h, %s expected", rpx_describe(id), rs_index,
                                      rp_rdata, rpx_data_text(id, rpx_scratch, rs_ops, ops_since_reset)));
    end
    else begin
      if (r.acks > 0)
        rpx_fail(RPX_ACK_RESET, $sformatf("rp_ack rose again for %s", rpx_describe(id)));
      else if (r.raised_low && k != r.first + 3 && !r.late_told)
        rpx_fail(RPX_ACK_EDGE, $sformatf("%s acknowledged at the %0d. edge after the edge that first sampled it, the third expected",
                                         rpx_describe(id), k - r.first));
      if (!rpx_data_ok(id, rpx_scratch, r.ops_low, ops_since_reset))
        rpx_fail(RPX_RDATA, $sformatf("%s returns %08h, %s expected", rpx_describe(id), rp_rdata,
                                      rpx_data_text(id, rpx_scratch, r.ops_low, ops_since_reset)));
    end
    rpx_requests[id].acks++;

    // SCRATCH after the access
    if (r.addr == RP_SCRATCH && (r.write || rpx_member(rp_rdata, rpx_scratch))) begin
      rpx_scratch.delete();
      rpx_scratch.push_back(r.write ? r.wdata : rp_rdata);
    end
  endfunction

  always @(negedge rst_n) begin : rpx_reset_fall
    rs_index++;
    rs_open           = 1'b1;
    rs_pending        = 1'b1;
    rs_fall_edge      = rpx_edge;
    rs_fall_time      = $realtime;
    rs_carry_rise     = 0;
    rs_carry_fall     = 0;
    rs_scratch_before = rpx_scratch;
    rs_ops_before     = ops_since_reset;
    rpx_carry         = rp_ack === 1'b1;
  end

  always @(posedge clk) begin : rpx_reset_end
    if (!rst_n)
      rs_clk_since = 0;
    else if (rs_clk_since < 1000)
      rs_clk_since++;
    if (rs_pending && rs_clk_since == 3) begin
      rs_e3_time = $realtime;
      rs_e3_edge = rpx_edge;
      rs_ops     = ops_since_reset;
      rpx_resolve();
    end
    if (rs_open && rs_clk_since == 5)
      rs_open = 1'b0;
  end

  always @(posedge reg_clk) begin : rpx_monitor
    bit           req;
    bit           ack_after;
    int           id;
    longint       k;
    real          now;
    real          gap;
    rpx_request_t r;

    // what this edge samples
    now = $realtime;
    req = rp_req === 1'b1 && reg_rst_n === 1'b1;
    rpx_edge++;
    k = rpx_edge;
    rpx_time[k % RPX_HISTORY] = now;
    if (req && rpx_current == 0) begin
      rpx_ids++;
      r.write      = rp_write === 1'b1;
      r.addr       = rp_addr;
      r.wdata      = rp_wdata;
      r.first      = k;
      r.dropped    = 0;
      r.raised_low = rp_ack !== 1'b1;
      r.ops_low    = ops_since_reset;
      r.acks       = 0;
      r.early      = 1'b0;
      r.reset      = 0;
      r.late_told  = 1'b0;
      rpx_requests[rpx_ids] = r;
      rpx_current = rpx_ids;
    end
    else if (!req && rpx_current != 0) begin
      rpx_requests[rpx_current].dropped = k;
      rpx_current = 0;
    end
    rpx_sample[k % RPX_HISTORY] = rpx_current;
    id = rpx_current;

    // what it does, once the design's flip-flops have taken it
    #0.001;
    ack_after = rp_ack === 1'b1;

    // rst_n may fall at this very edge, before or after rp_ack rises
    if (rs_open && k == rs_fall_edge && ack_after)
      rpx_carry = 1'b1;

    if (ack_after && !rpx_ack) begin
      rdl_loads++;
      rdl_load = now;
      gap = now - rdl_change;
      if (gap < rdl_closest)
        rdl_closest = gap;
      if (gap < rdl_closest_load)
        rdl_closest_load = gap;
      rdata_load_before: assert (gap >= period_ns) else begin
        rdl_fired++;
        rpx_fail(RPX_LOAD, $sformatf("rp_rdata loaded %08h %0d ps after the read data register changed",
                                     rp_rdata, longint'(gap * 1000.0)));
      end
      if (!req) begin
        rpx_fail(RPX_ACK_LOW, $sformatf("rp_ack rose at an edge that samples rp_req low, rp_rdata %08h", rp_rdata));
        rpx_last_ack_id = 0;
      end
      else begin
        if (rpx_model)
          rpx_judge_ack(id, k);
        rpx_last_ack_id = id;
      end
      if (rs_index > 0 && k > rs_fall_edge && k <= rs_fall_edge + 3) begin
        rpx_carry     = 1'b1;
        rs_carry_rise = k;
      end
    end

    // A carried rp_ack may fall at any edge up to F+5, also while rp_req is
    // still high
    if (rpx_carry) begin
      if (!ack_after) begin
        rpx_carry     = 1'b0;
        rs_carry_fall = k;
      end
      else if (k >= rs_fall_edge + 5) begin
        // Still high, it must be the held request's acknowledge of its access
        // after the reset, with read data from after it
        if (rpx_model && rpx_last_ack_id != 0 && !rs_open && rpx_is_held(rpx_last_ack_id)
            && rpx_requests[rpx_last_ack_id].acks == 0
            && rpx_data_ok(rpx_last_ack_id, rpx_scratch, rs_ops, ops_since_reset)) begin
          rpx_requests[rpx_last_ack_id].acks++;
          rpx_acks_held++;
          rpx_carried_held++;
        end
        else
          rpx_fail(RPX_ACK_FALL, $sformatf("rp_ack, %s, still high at the fifth edge after rst_n fell, not the acknowledge of a held request with read data from after the reset (rst_n fell at %0.3f ns, edge F %0d at %0.3f ns, F+5 at %0.3f ns, rp_req %s)",
                                           rs_carry_rise == 0 ? "high when rst_n fell" :
                                             $sformatf("risen at the %0d. edge after rst_n fell", rs_carry_rise - rs_fall_edge),
                                           rs_fall_time, rs_fall_edge, rpx_time[rs_fall_edge % RPX_HISTORY], now,
                                           req ? "high" : "low"));
        rpx_carry     = 1'b0;
        rs_carry_fall = k;
      end
    end
    else if (rpx_model && rpx_last_ack_id != 0) begin
      r = rpx_requests[rpx_last_ack_id];
      if (rpx_ack && !ack_after) begin
        if (r.dropped == 0)
          rpx_fail(RPX_ACK_FALL, $sformatf("rp_ack fell with %s still high and no core reset", rpx_describe(rpx_last_ack_id)));
        else if (k != r.dropped + 3)
          rpx_fail(RPX_ACK_FALL, $sformatf("rp_ack fell at the %0d. edge after the edge that first sampled rp_req low, the third expected",
                                           k - r.dropped));
      end
      else if (ack_after && r.dropped != 0 && k == r.dropped + 3) begin
        rpx_fail(RPX_ACK_FALL, "rp_ack still high at the third edge after the edge that first sampled rp_req low");
      end
    end

    // a request still waiting for its acknowledge
    if (rpx_model && id != 0 && !ack_after && !rs_open) begin
      r = rpx_requests[id];
      if (r.acks == 0 && !r.late_told) begin
        if (rpx_is_held(id)) begin
          if (!rpx_carry && k >= rpx_held_last()) begin
            rpx_fail(RPX_ACK_EDGE, $sformatf("%s, held across core reset %0d, not acknowledged by edge %0d (L %0d, carried rp_ack fell at %0d)",
                                             rpx_describe(id), rs_index, rpx_held_last(), rs_e3_edge, rs_carry_fall));
            rpx_requests[id].late_told = 1'b1;
          end
        end
        else if (r.reset == 0 && r.raised_low && r.first > rs_e3_edge && k >= r.first + 3) begin
          rpx_fail(RPX_ACK_EDGE, $sformatf("%s not acknowledged at the third edge after the edge that first sampled it", rpx_describe(id)));
          rpx_requests[id].late_told = 1'b1;
        end
      end
    end

    rpx_ack = ack_after;
  end

  // A change of the read data register within one clk period after a load.
  // The register port runs bind tests/probe/regport_rdata_probe.sv, which
  // calls this at each change, so that the bench itself names no signal
  // inside the design.
  function automatic void rdl_note_change(input logic [31:0] value);
    real gap;
    gap = $realtime - rdl_load;
    if (rdl_loads > 0) begin
      if (gap < rdl_closest)
        rdl_closest = gap;
      rdata_load_after: assert (gap >= period_ns) else begin
        rdl_fired++;
        rpx_fail(RPX_LOAD, $sformatf("the read data register changed to %08h %0d ps after rp_rdata loaded",
                                     value, longint'(gap * 1000.0)));
      end
    end
    rdl_change = $realtime;
  endfunction

  function automatic void rpx_summary(input string run, input int trials);
    string text;
    text = "";
    for (int c = 0; c < RPX_CHECKS; c++)
      text = {text, $sformatf(" %s %0d", RPX_CHECK_NAMES[c], rpx_fails[c])};
    note($sformatf("%s: %0d trials, %0d requests, %0d acknowledges judged (%0d at F+1 to F+3, %0d of them with read data from after the reset, %0d of held requests later, %0d of them still high at F+5), %0d writes of SCRATCH held for certain, failures by check:%s",
                   run, trials, rpx_ids, rpx_acks_judged, rpx_acks_early, rpx_early_after, rpx_acks_held, rpx_carried_held, rpx_held_writes, text));
    note($sformatf("%s: rp_rdata loaded %0d times, closest change of the read data register %0d ps from a load (closest load after a change %0d ps), assertion fired %0d times",
                   run, rdl_loads, longint'(rdl_closest * 1000.0), longint'(rdl_closest_load * 1000.0), rdl_fired));
  endfunction

  // --------------------------------------------------------------------------
  // Register port monitor
  // --------------------------------------------------------------------------

  always @(posedge reg_clk) begin : regport_monitor
    if (!reg_rst_n) begin
      reg_since = 0;
      if (reg_low_edges < 1000)
        reg_low_edges++;
    end
    else if (reg_since < 1000) begin
      reg_since++;
    end
    reg_closed = !reg_rst_n || reg_since <= 3;
    if (!reg_closed)
      reg_low_edges = 0;

    if (reg_closed && rp_ack !== 1'b0)
      error($sformatf("rp_ack high in register port reset (%0d edges after release)", reg_since));
    if (reg_closed && reg_low_edges >= 4 && rp_rdata !== '0)
      error($sformatf("rp_rdata %08h during register port reset", rp_rdata));
    // An rp_ack that is high when rst_n falls, or rises in the three edges
    // after, may stay high up to the fifth edge (section 8.3), which
    // rpx_monitor holds it to. No other rp_ack may be high in the core
    // reset. Whether rp_ack rises only with rp_req high is judged there too,
    // at the edge that raises it, since the requester may drop rp_req as
    // soon as rp_ack has risen.
    if (ack_forbidden && rp_ack && !rpx_carry)
      error("rp_ack high during core reset");

    if (!reg_closed) begin
      if (rp_ack && ack_seen && rp_rdata !== ack_rdata)
        error($sformatf("rp_rdata changed from %08h to %08h while rp_ack was high", ack_rdata, rp_rdata));
    end
    ack_seen  = rp_ack === 1'b1;
    ack_rdata = rp_rdata;
  end

  // --------------------------------------------------------------------------
  // Register port requester
  // --------------------------------------------------------------------------

  // A register port reset abandons the access and drops rp_req. With
  // immediate set, the request rises at once rather than at the next falling
  // reg_clk edge.
  task automatic rp_serve(input bit write, input logic [7:0] word_address, input logic [31:0] wdata,
                          input bit immediate, output logic [31:0] rdata, output bit done);
    int waited;
    done  = 1'b0;
    rdata = '0;
    if (!immediate)
      @(negedge reg_clk);
    if (!reg_rst_n)
      return;
    rp_write = write;
    rp_addr  = word_address;
    rp_wdata = wdata;
    rp_req   = 1'b1;
    access_start = cycle;
    if (write && word_address == RP_CTRL)
      bank_states.ctrl_begin(wdata, cycle);

    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        rp_req = 1'b0;
        return;
      end
      if (rp_ack === 1'b1)
        break;
      waited++;
      if (waited > RP_TIMEOUT) begin
        error($sformatf("no rp_ack for %0d reg_clk cycles, address %02h", RP_TIMEOUT, word_address));
        rp_req = 1'b0;
        return;
      end
    end
    rdata = rp_rdata;
    done  = 1'b1;
    access_end = cycle;
    if (write && word_address == RP_CTRL)
      bank_states.ctrl_end(cycle);

    @(negedge reg_clk);
    rp_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n || rp_ack === 1'b0)
        break;
      waited++;
      if (waited > RP_TIMEOUT) begin
        error($sformatf("rp_ack still high %0d reg_clk cycles after rp_req fell", RP_TIMEOUT));
        break;
      end
    end
  endtask

  // Accesses are served by one process, so that the sequence above is
  // compiled once instead of at every call of the tasks below.
  bit          request_pending;
  bit          request_write;
  bit          request_immediate;
  bit          request_done;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;

  task automatic rp_access(input bit write, input logic [7:0] word_address, input logic [31:0] wdata,
                           input bit immediate, output logic [31:0] rdata, output bit done);
    if (request_pending)
      error("register port access while another is in progress");
    request_write     = write;
    request_address   = word_address;
    request_wdata     = wdata;
    request_immediate = immediate;
    request_pending   = 1'b1;
    wait (!request_pending);
    rdata = request_rdata;
    done  = request_done;
  endtask

  initial begin : register_port_server
    forever begin
      wait (request_pending);
      rp_serve(request_write, request_address, request_wdata, request_immediate, request_rdata, request_done);
      request_pending = 1'b0;
    end
  end

  task automatic read_register(input logic [7:0] word_address, output logic [31:0] data);
    bit done;
    rp_access(1'b0, word_address, '0, 1'b0, data, done);
    if (!done)
      error($sformatf("register port read of %02h did not complete", word_address));
  endtask

  task automatic write_register(input logic [7:0] word_address, input logic [31:0] data);
    bit          done;
    logic [31:0] unused;
    rp_access(1'b1, word_address, data, 1'b0, unused, done);
    if (!done)
      error($sformatf("register port write of %02h did not complete", word_address));
    regmodel.write(word_address, data);
  endtask

  task automatic check_register(input logic [7:0] word_address);
    logic [31:0] data;
    read_register(word_address, data);
    if (!regmodel.check_read(word_address, data))
      error(regmodel.message);
  endtask

  task automatic read_status(output logic [5:0] awake, output bit intake_empty);
    logic [31:0] data;
    read_register(RP_STATUS, data);
    if (!regmodel.check_read(RP_STATUS, data))
      error(regmodel.message);
    awake        = data[5:0];
    intake_empty = data[8];
    if (!bank_states.check_status(awake, access_start + 1, access_end))
      error(bank_states.message);
  endtask

  task automatic read_wakes(output logic [31:0] data);
    read_register(RP_WAKES, data);
    if (!bank_states.check_wakes(data, access_start + 1, access_end))
      error(bank_states.message);
  endtask

  // --------------------------------------------------------------------------
  // Common sequences
  // --------------------------------------------------------------------------

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_credits(input int limit);
    int waited;
    waited = 0;
    while (sender.credits < RESULT_DEPTH) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("only %0d of %0d credits within %0d cycles", sender.credits, RESULT_DEPTH, limit));
        return;
      end
    end
  endtask

  task automatic start_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    cycles(40);
    $asserton;
    #0.2;
    reg_rst_n = 1'b1;
    cycles(3);
    #0.3;
    rst_n = 1'b1;
    while (core_since < 4 || reg_since < 4)
      @(negedge clk);
    wait_credits(60);
  endtask

  // core reset alone, pin low for hold cycles, at a point inside the cycle
  task automatic core_reset(input int hold);
    #(period_ns * (0.1 + 0.08 * random.below(10)));
    rst_n = 1'b0;
    cycles(hold);
    #(period_ns * (0.1 + 0.08 * random.below(10)));
    rst_n = 1'b1;
  endtask

  task automatic wait_core_open();
    while (core_since < 3)
      @(negedge clk);
  endtask

  task automatic warm_up(input int first_warp, input int count);
    int waited;
    for (int w = first_warp; w < first_warp + count; w++)
      for (int number = 0; number < REGS; number++)
        sender.directed.push_back(scheduler.direct_result(w, number, '1));
    waited = 0;
    while (sender.directed.size() != 0 || res_current != null) begin
      @(negedge clk);
      waited++;
      if (waited > 8 * REGS * count + 200) begin
        error($sformatf("warm-up results not taken after %0d cycles", waited));
        return;
      end
    end
  endtask

  task automatic send_result(input int warp, input int number, input lanes_t lanes);
    sender.directed.push_back(scheduler.direct_result(warp, number, lanes));
  endtask

  task automatic send_op(input int warp, input int source0, input int source1, input int source2);
    scheduler.directed.push_back(scheduler.direct_op(warp, source0, source1, source2, 1'b0));
  endtask

  function automatic bit quiet();
    return scheduler.idle() && board.waiting.size() == 0 && sender.queued() == 0 && res_current == null && op_current == null;
  endfunction

  task automatic drain(input int limit);
    int waited;
    scheduler.enabled = 1'b0;
    stall_percent     = 0;
    ready_forced_low  = 1'b0;
    waited = 0;
    while (!quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("traffic not drained after %0d cycles: %0d operations waiting, %0d results queued",
                        limit, board.waiting.size(), sender.queued()));
        return;
      end
    end
  endtask

  // wait for the block to finish a burst, no stalls
  task automatic wait_delivered(input int limit);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("burst not completed within %0d cycles: %0d operations waiting", limit, board.waiting.size()));
        return;
      end
    end
  endtask

  // a burst of generated operations, then wait for it to complete
  task automatic run_burst(input int count, input int limit);
    int waited;
    scheduler.budget  = count;
    scheduler.enabled = 1'b1;
    waited = 0;
    while (scheduler.budget != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    scheduler.enabled = 1'b0;
    scheduler.budget  = -1;
    wait_delivered(limit);
  endtask

  task automatic wait_initial_credits(input int limit);
    int waited;
    waited = 0;
    while (credits_since_reset < RESULT_DEPTH) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("only %0d of %0d initial credits within %0d cycles", credits_since_reset, RESULT_DEPTH, limit));
        return;
      end
    end
  endtask

  task automatic wait_asleep(input int limit);
    logic [5:0] awake;
    bit         intake_empty;
    longint     start;
    start = cycle;
    forever begin
      read_status(awake, intake_empty);
      if (awake == '0)
        return;
      if (cycle - start > limit) begin
        error($sformatf("banks %06b still awake %0d cycles after the block went idle", awake, cycle - start));
        return;
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] ops;
    cycles(8);
    read_register(RP_OPS, ops);
    if (ops != 32'(ops_since_reset))
      error($sformatf("OPS reads %0d, %0d operand sets delivered since core reset", ops, ops_since_reset));
  endtask

  task automatic finish_run();
    logic [5:0]  awake;
    bit          intake_empty;
    logic [31:0] wakes;
    drain(4000);
    cycles(40);
    read_status(awake, intake_empty);
    read_wakes(wakes);
    if (sender.credits != RESULT_DEPTH)
      error($sformatf("sender holds %0d credits with the block idle, expected %0d", sender.credits, RESULT_DEPTH));
    if (board.waiting.size() != 0)
      error($sformatf("%0d operations never delivered", board.waiting.size()));
    note($sformatf("accepted %0d, delivered %0d, results %0d, hints %0d (largest delay %0d, slack %0d), passes %0d, late-result lanes %0d, same-edge reads %0d, longest latency %0d",
                   board.accepted, board.delivered, results_accepted, board.hints, board.hint_delay_max, board.wake_slack_max,
                   board.passes, board.later_matches, same_edge_reads, latency_max));
    note($sformatf("bank states: %0d STATUS bits and %0d exact WAKES reads judged, %0d macro cycles held quiet, %0d macro clock starts",
                   bank_states.status_judged, bank_states.wakes_judged, quiet_checks, macro_starts));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  function automatic lanes_t partial_lanes();
    lanes_t lanes;
    lanes = lanes_t'(random.word());
    if (lanes == '0 || lanes == '1)
      lanes = lanes_t'(1) << random.below(LANES);
    return lanes;
  endfunction

  task automatic expect_read(input logic [7:0] word_address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(word_address, data);
    if (data !== expected)
      error($sformatf("%s: address %02h reads %08h, expected %08h", what, word_address, data, expected));
  endtask

  task automatic wait_rp_req();
    while (rp_req !== 1'b1)
      @(negedge clk);
  endtask

  task automatic wait_reg_open();
    while (reg_since < 3)
      @(negedge reg_clk);
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  // The workload's operations are fixed programs, one for each warp, that
  // do not depend on the block's timing, so that both revisions take the
  // same operations (orf_warp_scheduler.start_programs). In the workload
  // run all 24 warps are resident, five of them exit after their 100th
  // operation and a new occupant of the slot goes on with the program, and
  // each warp's operations are built four ahead, so that the newest read of
  // every value that a later result overwrites carries the last-use bit.
  // The run workload_few, outside the sign-off runs, keeps six warps on
  // eight registers each, with idle_limit 255, no warm-up and a last-use
  // bit on one source in three besides, so that a bank index can run out of
  // live registers while its warps still run.
  task automatic test_workload();
    bit          few;
    real         rate;
    real         floor;
    real         awake_banks;
    longint      edges_open;
    longint      edges_closed;
    longint      reads_open;
    longint      writes_open;
    longint      writes;
    longint      reads;
    logic [31:0] releases;
    logic [31:0] wakes;
    int          waited;

    few = test_name == "workload_few";
    start_up();
    scheduler.lookahead = 4;
    if (few) begin
      write_register(RP_CTRL, 32'h0000_FF01);
      scheduler.register_span = 8;
      scheduler.last_rate     = 3;
      scheduler.program_gap   = 2;
      scheduler.start_programs(64'(seed), WARPS'(8'h3F), 150, '0, 0, 1'b1);
    end
    else begin
      warm_up(0, WARPS);
      scheduler.start_programs(64'(seed), '1, 112, WARPS'(1) << 2 | WARPS'(1) << 7 | WARPS'(1) << 12 | WARPS'(1) << 17 | WARPS'(1) << 22,
                               100, 1'b0);
    end
    read_wakes(wakes);
    scheduler.enabled = 1'b1;
    op_refused   = 0;
    edges_open   = macro_edge_total();
    reads_open   = macro_count_total(1'b0);
    writes_open  = macro_count_total(1'b1);
    window_open  = few;

    if (!few) begin
      cycles(150);
      note("opd_ready stall of 3 cycles");
      ready_forced_low = 1'b1;
      cycles(3);
      ready_forced_low = 1'b0;
      cycles(150);

      op_refused   = 0;
      edges_open   = macro_edge_total();
      reads_open   = macro_count_total(1'b0);
      writes_open  = macro_count_total(1'b1);
      window_open  = 1'b1;
      cycles(2000);
    end
    else begin
      waited = 0;
      while (!scheduler.programs_done() && waited < 40000) begin
        @(negedge clk);
        waited++;
      end
      wait_delivered(2000);
    end
    window_open  = 1'b0;
    edges_closed = macro_edge_total();
    rate = real'(window_ops) / real'(window_cycles);

    // eight macros a bank index, two in each slice, all clocked while awake
    awake_banks = real'(edges_closed - edges_open) / real'(8 * window_cycles);
    $display("ACTIVITY cycles %0d clock_edges %0d read_edges %0d write_edges %0d",
             window_cycles, edges_closed - edges_open, macro_count_total(1'b0) - reads_open, macro_count_total(1'b1) - writes_open);
    note($sformatf("window of %0d cycles: %0d operand sets, %0d results, opd_ready high throughout, op_ready low on %0d cycles, results at most %0d cycles late",
                   window_cycles, window_ops, window_results, op_refused, result_lateness_max));
    note($sformatf("result to credit: mean %0.2f, longest %0d cycles", real'(credit_loop_sum) / real'(credit_loop_count), credit_loop_max));

    if (!few) begin
      // operand path alone, results allowed to fall behind
      result_queue  = 0;
      window_ops    = 0;
      window_cycles = 0;
      window_open   = 1'b1;
      cycles(600);
      window_open   = 1'b0;
      note($sformatf("operand path alone, results allowed to fall behind: %0.3f operand sets per cycle", real'(window_ops) / real'(window_cycles)));
      result_queue  = 32;

      // the programs run to their end, five warps leaving and new occupants
      // taking their slots on the way
      waited = 0;
      while (!scheduler.programs_done() && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
    end
    if (!scheduler.programs_done())
      error("the programs did not run to their end");
    drain(3000);
    if (!few && exits_accepted < 5)
      error($sformatf("only %0d of the 5 warp exits were issued", exits_accepted));
    note($sformatf("programs: %0d operations, checksum %016h", board.accepted, scheduler.program_checksum()));

    note($sformatf("last-use bits on %0d sources of %0d operations", scheduler.marked_reads, board.accepted));
    writes = macro_count_total(1'b1);
    reads  = macro_count_total(1'b0);
    read_register(RELEASES_ADDRESS, releases);
    if (few) begin
      logic [31:0] wakes_after;
      read_wakes(wakes_after);
      $display("FIGURE wakes %0d", wakes_after - wakes);
    end

    floor = NUM_COLLECTORS == 3 ? 0.7 : 0.8;
    $display("FIGURE ops_per_cycle %0.3f", rate);
    $display("FIGURE collectors %0d", NUM_COLLECTORS);
    $display("FIGURE awake_banks %0.2f", awake_banks);
    $display("FIGURE macro_writes %0d", writes);
    $display("FIGURE macro_reads %0d", reads);
    $display("FIGURE releases %0d", releases);
    if (!few && rate < floor)
      error($sformatf("ops_per_cycle %0.3f below %0.1f at %0d collectors", rate, floor, NUM_COLLECTORS));
  endtask

  // --------------------------------------------------------------------------
  // Random opd_ready stalls
  // --------------------------------------------------------------------------

  task automatic test_stalls();
    start_up();
    warm_up(0, 12);
    scheduler.warp_mask       = 24'h000FFF;
    scheduler.valid_percent   = 90;
    scheduler.partial_percent = 10;
    scheduler.enabled         = 1'b1;

    stall_percent = 15;
    stall_min     = 1;
    stall_max     = 8;
    cycles(1500);

    stall_percent = 3;
    stall_min     = 20;
    stall_max     = 60;
    cycles(1200);

    stall_percent = 30;
    stall_min     = 1;
    stall_max     = 2;
    cycles(500);

    if (op_refused == 0)
      error("op_ready never fell although opd_ready was held low for up to 60 cycles");
    note($sformatf("op_ready low on %0d offered cycles", op_refused));
  endtask

  // --------------------------------------------------------------------------
  // Live registers and the idle limit
  // --------------------------------------------------------------------------

  function automatic int number_in_bank(input int warp, input int bank);
    for (int number = 0; number < REGS; number++)
      if (address(warp, number) % BANKS == bank)
        return number;
    return 0;
  endfunction

  task automatic clear_hints();
    hint_warps.delete();
    hint_delays.delete();
    hint_cycles.delete();
  endtask

  task automatic send_exit(input int warp);
    scheduler.directed.push_back(scheduler.direct_op(warp, -1, -1, -1, 1'b1));
  endtask

  task automatic expect_awake(input logic [5:0] expected, input string what);
    logic [5:0] awake;
    bit         intake_empty;
    read_status(awake, intake_empty);
    if (awake !== expected)
      error($sformatf("%s: STATUS awake %06b, expected %06b", what, awake, expected));
  endtask

  // Each warp in turn holds the only live register of one bank. A bank with
  // no live register sleeps once its write-back is done, and one with a live
  // register stays awake for the idle limit.
  task automatic check_live_banks();
    int warp;
    for (int group = 0; group < WARPS / BANKS; group++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        warp = BANKS * group + (bank + group) % BANKS;
        send_result(warp, number_in_bank(warp, bank), '1);
      end
      wait_delivered(300);
      cycles(30);
      expect_awake(6'h3F, $sformatf("warps %0d to %0d each hold the only live register of one bank",
                                    BANKS * group, BANKS * group + BANKS - 1));
      for (int k = 0; k < BANKS; k++)
        send_exit(BANKS * group + k);
      wait_delivered(300);
      cycles(20);
      expect_awake('0, $sformatf("warps %0d to %0d exited", BANKS * group, BANKS * group + BANKS - 1));
    end
  endtask

  // Warp 0 holds the only live registers, one in every bank, evicted from
  // the cache. Eight operations read them from the banks through every
  // intake slot, then STATUS is polled from the given cycle after the reads.
  // A bank must stay awake for the idle limit after its last read and sleep
  // soon after it.
  task automatic check_idle_limit(input int limit, input int first_read);
    orf_operation first;
    logic [5:0]   awake;
    bit           intake_empty;
    longint       earliest;
    longint       latest;
    int           reads;

    write_register(RP_CTRL, 32'(limit) << 8 | 32'h1);
    for (int number = 0; number < BANKS; number++)
      send_result(0, number, '1);
    for (int number = 0; number < CACHE_ENTRIES + 2; number++)
      send_result(1, number, '1);
    wait_delivered(300);
    send_exit(1);
    wait_delivered(100);
    cycles(30);

    first = scheduler.direct_op(0, 0, 1, 2, 1'b0);
    scheduler.directed.push_back(first);
    for (int k = 1; k < INTAKE_DEPTH; k++)
      send_op(0, k % 2 == 0 ? 0 : 3, k % 2 == 0 ? 1 : 4, k % 2 == 0 ? 2 : 5);
    wait_delivered(200);
    earliest = first.accept_cycle + 3;
    latest   = last_delivery - 4;
    while (cycle < latest + first_read)
      @(negedge clk);

    reads = 0;
    forever begin
      read_status(awake, intake_empty);
      reads++;
      if (access_end + 2 < earliest + limit && awake !== 6'h3F)
        error($sformatf("STATUS awake %06b %0d cycles after the last bank reads, idle limit %0d",
                        awake, access_end - latest, limit));
      if (access_start > latest + limit + 12) begin
        if (awake !== '0)
          error($sformatf("STATUS awake %06b %0d cycles after the last bank reads, idle limit %0d",
                          awake, access_start - latest, limit));
        break;
      end
    end
    note($sformatf("idle limit %0d: %0d STATUS reads over %0d cycles", limit, reads, access_end - latest));

    send_exit(0);
    wait_delivered(100);
    wait_asleep(100);
  endtask

  // --------------------------------------------------------------------------
  // Burst on sleeping banks
  // --------------------------------------------------------------------------

  task automatic test_sleep_burst();
    logic [31:0] replays_before;
    logic [31:0] wakes_before;
    logic [31:0] replays_after;
    logic [31:0] wakes_after;
    longint      hints_before;

    start_up();
    write_register(RP_CTRL, 32'h0000_FF01);
    check_live_banks();
    check_idle_limit(255, 0);
    check_idle_limit(96, 50);

    // live registers, banks asleep after an idle limit of 8
    write_register(RP_CTRL, 32'h0000_0801);
    warm_up(0, 4);
    wait_asleep(800);
    note("all banks asleep, live registers in every bank");
    read_register(RP_REPLAYS, replays_before);
    read_wakes(wakes_before);
    hints_before = board.hints;

    latency_limit       = 200;
    scheduler.warp_mask = 24'h00000F;
    run_burst(48, 1500);
    if (board.hints == hints_before)
      error("burst on sleeping banks gave no replay hint");
    cycles(8);
    read_register(RP_REPLAYS, replays_after);
    read_wakes(wakes_after);
    if (longint'(replays_after - replays_before) < board.hints - hints_before)
      error($sformatf("REPLAYS rose by %0d, fewer than the %0d hints", replays_after - replays_before, board.hints - hints_before));
    if (wakes_after == wakes_before)
      error("WAKES did not count the wakes of the burst");

    // Every warp with live registers exits. With an idle limit of 255, only
    // the released registers let the banks sleep this soon.
    write_register(RP_CTRL, 32'h0000_FF01);
    for (int w = 0; w < 4; w++)
      scheduler.retiring[w] = 1'b1;
    wait_delivered(800);
    wait_asleep(200);
    note("all banks asleep, no live register");
    hints_before = board.hints;

    scheduler.warp_mask  = '1;
    scheduler.results_on = 1'b0;
    run_burst(48, 1500);
    if (board.hints == hints_before)
      error("second burst on sleeping banks gave no replay hint");
    latency_limit = 0;

    wait_asleep(200);
    check_idle_saturation();
    scan_pulses();
    read_wakes(wakes_after);
  endtask

  // --------------------------------------------------------------------------
  // Idle count held at its top value
  // --------------------------------------------------------------------------

  // With sleep disabled, every bank holds a live register of warp 0 and
  // idles until its count has stood at 255 for a few cycles. Enabling
  // sleep with an idle limit of 252 to 255 must then sleep every bank at
  // one edge in all four slices. The wake op is placed 0 to 4 clk cycles
  // after a reg_clk edge, so the CTRL write meets each count phase of the
  // last five cycles.
  task automatic check_idle_saturation();
    longint stop_edge;
    longint requested;
    int     first;

    write_register(RP_CTRL, 32'h0000_FF00);
    for (int b = 0; b < BANKS; b++)
      send_result(0, b, '1);
    wait_delivered(300);
    for (int limit = 252; limit <= 255; limit++) begin
      for (int offset = 0; offset < 5; offset++) begin
        @(negedge reg_clk);
        repeat (offset) @(negedge clk);
        send_op(0, 0, 1, 2);
        send_op(0, 3, 4, 5);
        wait_delivered(100);
        repeat (36) @(negedge reg_clk);
        requested = cycle;
        write_register(RP_CTRL, 32'(limit) << 8 | 32'h1);
        cycles(20);
        first = -1;
        for (int m = 0; m < MACROS; m++) begin
          if (last_edge[m] < requested)
            error($sformatf("idle limit %0d: %s had stopped before sleep was enabled", limit, macro_name(m)));
          else if (first < 0)
            first = m;
          else if (last_edge[m] != last_edge[first])
            error($sformatf("idle limit %0d, wake %0d cycles after reg_clk: %s stopped at edge %0d, %s at edge %0d",
                            limit, offset, macro_name(m), last_edge[m], macro_name(first), last_edge[first]));
        end
        stop_edge = first >= 0 ? last_edge[first] : 0;
        expect_awake('0, $sformatf("idle limit %0d, saturated counts", limit));
        write_register(RP_CTRL, 32'h0000_FF00);
      end
    end
    note($sformatf("saturated idle counts: every bank slept at one edge at idle limits 252 to 255, last at edge %0d", stop_edge));
    write_register(RP_CTRL, 32'h0000_FF01);
    send_exit(0);
    wait_delivered(100);
    wait_asleep(100);
  endtask

  // --------------------------------------------------------------------------
  // scan_en pulses with the clocks held
  // --------------------------------------------------------------------------

  // Waits for a clk low phase in which every macro of the bank has its
  // read or write enable high, holds both clocks low, and raises scan_en.
  // Every macro enable must fall while scan_en is high, and return after.
  task automatic wait_macro_enables(input int bank, input bit write, input int limit);
    int  waited;
    bit  all_on;
    waited = 0;
    forever begin
      @(negedge clk);
      all_on = 1'b1;
      for (int m = 0; m < MACROS; m++)
        if ((m / 2) % BANKS == bank)
          all_on &= write ? orf_macro_watch_pkg::write_pin[m] : orf_macro_watch_pkg::read_pin[m];
      if (all_on)
        return;
      waited++;
      if (waited > limit) begin
        error($sformatf("no cycle with every bank %0d macro %s enabled within %0d cycles", bank, write ? "write" : "read", limit));
        return;
      end
    end
  endtask

  task automatic scan_pulse(input int bank, input bit write);
    bit          read_before [MACROS];
    bit          write_before [MACROS];
    int unsigned edges_before [MACROS];
    int          enabled;

    clock_hold = 1'b1;
    #(REG_PERIOD_NS / 2.0 + 0.1);
    for (int m = 0; m < MACROS; m++) begin
      read_before[m]  = orf_macro_watch_pkg::read_pin[m];
      write_before[m] = orf_macro_watch_pkg::write_pin[m];
      edges_before[m] = orf_macro_watch_pkg::clock_edges[m];
    end
    scan_en = 1'b1;
    #1;
    enabled = 0;
    for (int m = 0; m < MACROS; m++)
      if (orf_macro_watch_pkg::read_pin[m] || orf_macro_watch_pkg::write_pin[m]) begin
        if (enabled == 0)
          error($sformatf("%s enabled (read %b, write %b) with scan_en high", macro_name(m),
                          orf_macro_watch_pkg::read_pin[m], orf_macro_watch_pkg::write_pin[m]));
        enabled++;
      end
    #1;
    scan_en = 1'b0;
    #1;
    for (int m = 0; m < MACROS; m++) begin
      if (orf_macro_watch_pkg::clock_edges[m] != edges_before[m])
        error($sformatf("%s clocked while scan_en was high", macro_name(m)));
      if (orf_macro_watch_pkg::read_pin[m] != read_before[m] || orf_macro_watch_pkg::write_pin[m] != write_before[m])
        error($sformatf("%s enables did not return after scan_en fell", macro_name(m)));
    end
    clock_hold = 1'b0;
    if (enabled > 0)
      note($sformatf("scan_en high at a bank %0d %s: %0d macros stayed enabled", bank, write ? "write-back" : "read", enabled));
  endtask

  // Each bank once at a write-back and once at a read. Warp 7 registers
  // take the write-backs, and warp 8 registers, unwritten since the reset,
  // surely read their banks.
  task automatic scan_pulses();
    for (int b = 0; b < BANKS; b++) begin
      send_result(7, number_in_bank(7, b), '1);
      wait_macro_enables(b, 1'b1, 200);
      scan_pulse(b, 1'b1);
      wait_delivered(200);
      send_op(8, number_in_bank(8, b), -1, -1);
      wait_macro_enables(b, 1'b0, 200);
      scan_pulse(b, 1'b0);
      wait_delivered(200);
    end
  endtask

  // --------------------------------------------------------------------------
  // Partial lane masks
  // --------------------------------------------------------------------------

  task automatic test_partial();
    int     warp;
    int     number;
    int     index;
    lanes_t first;
    lanes_t second;
    lanes_t missing;

    start_up();
    warm_up(0, 8);
    scheduler.warp_mask       = 24'h0000FF;
    scheduler.register_span   = 8;
    scheduler.partial_percent = 70;
    scheduler.valid_percent   = 90;
    scheduler.enabled         = 1'b1;
    cycles(800);

    // two partial writes to one register, read at once and after eviction
    for (int k = 0; k < 12; k++) begin
      warp   = random.below(8);
      number = random.below(REGS);
      first  = partial_lanes();
      second = k % 3 == 0 ? ~first : partial_lanes();
      send_result(warp, number, first);
      send_result(warp, number, second);
      send_op(warp, number, number, random.below(8));
      cycles(random.between(20, 60));
      send_op(warp, number, -1, number);
      cycles(10);
    end
    cycles(500);

    // All lanes but one written into a new cache entry, in two results or
    // in one, then read at the edge of the last result. The missing lane
    // must come from the bank. Each case completes before the next, so nine
    // fills take a lane through every cache entry. With sleep disabled the
    // banks stay awake, and each read is allocated before its result fills
    // the cache.
    drain(3000);
    write_register(RP_CTRL, 32'h0000_1000);
    index = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      missing = lanes_t'(1) << lane;
      for (int k = 0; k < 2 * (CACHE_ENTRIES + 1); k++) begin
        warp   = index % 8;
        number = 8 + index / 8;
        index  = (index + 1) % (8 * (REGS - 8));
        if (k <= CACHE_ENTRIES) begin
          first = partial_lanes() & ~missing;
          if (first == '0 || (first | missing) == '1)
            first = lanes_t'(1) << ((lane + 1) % LANES);
          send_result(warp, number, first);
          send_result(warp, number, ~first & ~missing);
        end
        else begin
          send_result(warp, number, ~missing);
        end
        send_op(warp, number, -1, -1);
        wait_delivered(200);
      end
    end
    cycles(200);
  endtask

  // --------------------------------------------------------------------------
  // Warp exit and a new occupant
  // --------------------------------------------------------------------------

  task automatic test_exit();
    int warp;
    int waited;

    start_up();
    write_register(RP_CTRL, 32'h0000_FF01);
    warm_up(0, 6);
    scheduler.warp_mask = 24'h00003F;
    scheduler.enabled   = 1'b1;
    cycles(300);

    for (int round = 0; round < 8; round++) begin
      warp = round % 6;

      // results of the warp queue up just before it leaves
      for (int k = 0; k < RESULT_DEPTH; k++)
        send_result(warp, random.below(REGS), random.chance(50) ? '1 : partial_lanes());
      scheduler.retiring[warp] = 1'b1;
      waited = 0;
      while (scheduler.retiring[warp] && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (scheduler.retiring[warp])
        error($sformatf("exit of warp %0d not delivered", warp));

      // the new occupant writes and reads its registers
      for (int number = 0; number < 8; number++)
        send_result(warp, number, '1);
      for (int k = 0; k < 8; k++)
        send_op(warp, k, (k + 3) % 8, 8 + k);
      cycles(100);
    end
    if (exits_right_after == 0)
      error("no exit was accepted right after its warp's last result");
    note($sformatf("%0d exits, %0d of them at the edge after the warp's last result", exits_accepted, exits_right_after));

    // all warps leave
    scheduler.enabled = 1'b0;
    for (int w = 0; w < 6; w++)
      scheduler.retiring[w] = 1'b1;
    wait_delivered(2000);
    wait_asleep(200);

    exit_behind_result();
  endtask

  // Operations two cycles ahead queue the wakes of banks 0 to 4, so that of
  // bank 5 starts last while eight results fill the cache with its dirty
  // entries. Five more results then wait in the result buffer for one
  // write-back each, the only result of warp 9 among them, and the exit of
  // warp 9, accepted at the same edge, must wait behind that result. Each
  // round sends thirteen results, which moves it on by one buffer entry, so
  // six rounds take it through every entry. In the second pass an operation
  // of warp 9 waits for bank 5 in the replay queue, and the exit follows it
  // there and waits at the queue head. The result of warp 9 goes one place
  // earlier then, so that the exit reaches the queue before bank 5 wakes.
  task automatic exit_behind_result();
    localparam int WAITING = 4;
    int bank_five [$];
    int number;
    int ahead;

    for (int a = 6 * REGS; a < 9 * REGS; a++)
      if (a % BANKS == 5)
        bank_five.push_back(a);
    number = number_in_bank(9, 5);

    for (int pass = 0; pass < 2; pass++) begin
      ahead = pass == 0 ? WAITING : WAITING - 1;
      for (int round = 0; round < RESULT_DEPTH; round++) begin
        send_op(10, number_in_bank(10, 0), number_in_bank(10, 1), number_in_bank(10, 2));
        send_op(11, number_in_bank(11, 3), number_in_bank(11, 4), -1);
        if (pass == 1)
          send_op(9, number, -1, -1);
        cycles(2);
        for (int k = 0; k < CACHE_ENTRIES + ahead; k++)
          send_result(bank_five[k] / REGS, bank_five[k] % REGS, '1);
        send_result(9, number + BANKS, '1);
        for (int k = CACHE_ENTRIES + ahead; k < CACHE_ENTRIES + WAITING; k++)
          send_result(bank_five[k] / REGS, bank_five[k] % REGS, '1);
        send_exit(9);
        wait_delivered(500);

        for (int warp = 6; warp < 9; warp++)
          send_exit(warp);
        wait_delivered(200);
        wait_asleep(300);
      end
    end
    note($sformatf("closest exit offered %0d edges after the credit of its warp's last result", exit_credit_gap_min));
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] unused;
    bit          done;
    bit          finished;

    start_up();
    warm_up(0, 8);
    write_register(RP_CTRL, 32'h0000_2000);
    write_register(RP_SCRATCH, 32'h1234_5678);
    scheduler.warp_mask       = 24'h0000FF;
    scheduler.partial_percent = 20;
    scheduler.enabled         = 1'b1;
    stall_percent = 5;
    stall_min     = 1;
    stall_max     = 4;
    cycles(400);

    // a register port write held across the reset is performed after it
    value    = random.word();
    finished = 1'b0;
    fork
      begin
        rp_access(1'b1, RP_SCRATCH, value, 1'b0, unused, done);
        finished = 1'b1;
      end
    join_none
    wait_rp_req();
    cycles(2);
    ack_forbidden = 1'b1;
    core_reset(24);
    wait_core_open();
    ack_forbidden = 1'b0;
    cycles(8);
    if (first_accept_since == 0 || first_accept_since > 7)
      error($sformatf("first operation after core reset not accepted in time (edge %0d after release)", first_accept_since));
    while (!finished)
      @(negedge clk);
    if (!done)
      error("register port write across the core reset did not complete");
    regmodel.write(RP_SCRATCH, value);
    wait_initial_credits(40);
    check_register(RP_SCRATCH);
    check_register(RP_CTRL);
    note($sformatf("first credit %0d edges after release", first_credit_since));

    scheduler.warp_mask = 24'h00000F;
    warm_up(0, 4);
    cycles(500);

    // reset with the operand FIFO full, then an access in the first cycle
    ready_forced_low = 1'b1;
    cycles(30);
    core_reset(10);
    ready_forced_low = 1'b0;
    wait_core_open();
    rp_access(1'b0, RP_SCRATCH, '0, 1'b1, data, done);
    if (!done)
      error("register port read after core reset did not complete");
    else if (data !== '0)
      error($sformatf("SCRATCH reads %08h after core reset, expected 0", data));
    if (first_accept_since == 0 || first_accept_since > 7)
      error($sformatf("first operation after core reset not accepted in time (edge %0d after release)", first_accept_since));
    wait_initial_credits(40);
    warm_up(0, 4);
    cycles(500);
    drain(3000);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Register port reset alone, core traffic running
  // --------------------------------------------------------------------------

  task automatic reg_reset_alone();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] unused;
    bit          done;
    bit          finished;

    warm_up(0, 6);
    scheduler.results_on      = 1'b1;
    scheduler.warp_mask       = 24'h00003F;
    scheduler.partial_percent = 20;
    scheduler.enabled         = 1'b1;
    old_value = random.word();
    write_register(RP_SCRATCH, old_value);
    check_register(RP_SCRATCH);

    // reset during a write whose request has crossed
    new_value = random.word();
    finished  = 1'b0;
    fork
      begin
        rp_access(1'b1, RP_SCRATCH, new_value, 1'b0, unused, done);
        finished = 1'b1;
      end
    join_none
    wait_rp_req();
    repeat (2) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b0;
    while (!finished)
      @(negedge clk);
    repeat (5) @(posedge reg_clk);
    #2.9;
    reg_rst_n = 1'b1;
    wait_reg_open();
    rp_access(1'b0, RP_SCRATCH, '0, 1'b1, data, done);
    if (!done)
      error("read in the first reg_clk cycle after reset did not complete");
    else if (data !== old_value && data !== new_value)
      error($sformatf("SCRATCH reads %08h after the interrupted write, expected %08h or %08h", data, old_value, new_value));
    regmodel.scratch = data;
    write_register(RP_SCRATCH, random.word());
    check_register(RP_SCRATCH);

    // reset during a read
    finished = 1'b0;
    fork
      begin
        rp_access(1'b0, RP_SCRATCH, '0, 1'b0, unused, done);
        finished = 1'b1;
      end
    join_none
    wait_rp_req();
    @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b0;
    while (!finished)
      @(negedge clk);
    repeat (4) @(posedge reg_clk);
    #6.3;
    reg_rst_n = 1'b1;
    wait_reg_open();
    rp_access(1'b0, RP_ID, '0, 1'b1, data, done);
    if (!done || data !== ORF_ID)
      error($sformatf("ID read in the first reg_clk cycle after reset gave %08h", data));

    // reset while idle, then a write in the first cycle
    cycles(20);
    #0.4;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #4.4;
    reg_rst_n = 1'b1;
    wait_reg_open();
    new_value = random.word();
    rp_access(1'b1, RP_SCRATCH, new_value, 1'b1, unused, done);
    if (!done)
      error("write in the first reg_clk cycle after reset did not complete");
    regmodel.write(RP_SCRATCH, new_value);
    check_register(RP_SCRATCH);
    check_register(RP_CTRL);

    cycles(200);
    drain(3000);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // One operation offered every cycle
  // --------------------------------------------------------------------------

  task automatic test_full_rate();
    start_up();
    warm_up(0, 4);
    scheduler.valid_percent = 70;
    scheduler.enabled       = 1'b1;
    cycles(1200);

    scheduler.warp_mask = 24'h000004;
    cycles(300);

    scheduler.warp_mask     = '1;
    scheduler.valid_percent = 0;
    cycles(200);

    scheduler.valid_percent = 100;
    cycles(300);
    note($sformatf("op_ready low on %0d of the offered cycles", op_refused));
  endtask

  // --------------------------------------------------------------------------
  // Register port map
  // --------------------------------------------------------------------------

  task automatic test_regport();
    logic [7:0]  unlisted [11];
    logic [31:0] patterns [8];
    logic [31:0] controls [5];
    logic [31:0] data;
    logic [31:0] awake_first;
    logic [5:0]  awake;
    bit          intake_empty;

    unlisted = '{8'h07, 8'h08, 8'h0E, 8'h16, 8'h26, 8'h46, 8'h7F, 8'h80, 8'h86, 8'hC6, 8'hFF};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
                 32'h0000_8001, 32'h0080_0000, 32'h8000_0000, 32'h0F0F_F0F0};
    controls = '{32'h0000_0000, 32'h0000_FF01, 32'h0000_AA00, 32'h0000_5501, 32'hFFFF_FFFF};

    start_up();

    // reset values
    check_register(RP_ID);
    check_register(RP_CTRL);
    check_register(RP_SCRATCH);
    expect_read(RP_STATUS, 32'h0000_0100, "STATUS after reset");
    expect_read(RP_OPS, '0, "OPS after reset");
    expect_read(RP_REPLAYS, '0, "REPLAYS after reset");
    expect_read(RP_WAKES, '0, "WAKES after reset");
    foreach (unlisted[i])
      check_register(unlisted[i]);

    // read-only and unlisted addresses ignore writes
    write_register(RP_ID, 32'hFFFF_FFFF);
    check_register(RP_ID);
    write_register(RP_STATUS, 32'hFFFF_FFFF);
    write_register(RP_OPS, random.word());
    write_register(RP_REPLAYS, random.word());
    write_register(RP_WAKES, random.word());
    expect_read(RP_STATUS, 32'h0000_0100, "STATUS after a write");
    expect_read(RP_OPS, '0, "OPS after a write");
    expect_read(RP_REPLAYS, '0, "REPLAYS after a write");
    expect_read(RP_WAKES, '0, "WAKES after a write");
    write_register(RP_SCRATCH, 32'h3C3C_C3C3);
    foreach (unlisted[i])
      write_register(unlisted[i], random.word());
    foreach (unlisted[i])
      check_register(unlisted[i]);
    check_register(RP_SCRATCH);
    check_register(RP_CTRL);

    // read and write registers
    foreach (patterns[i]) begin
      write_register(RP_SCRATCH, patterns[i]);
      check_register(RP_SCRATCH);
    end
    write_register(RP_SCRATCH, random.word());
    check_register(RP_SCRATCH);
    foreach (controls[i]) begin
      write_register(RP_CTRL, controls[i]);
      check_register(RP_CTRL);
    end
    write_register(RP_CTRL, CTRL_RESET);
    check_register(RP_CTRL);
    check_register(RP_ID);

    // counters against the bench's own counts
    scheduler.warp_mask  = 24'h000003;
    scheduler.results_on = 1'b0;
    run_burst(40, 1000);
    check_counters();
    read_register(RP_REPLAYS, data);
    if (longint'(data) < hints_since_reset)
      error($sformatf("REPLAYS reads %0d, fewer than the %0d hints seen", data, hints_since_reset));
    read_wakes(data);
    if (data == '0)
      error("WAKES reads 0 after operations on banks asleep since reset");

    // intake queue seen not empty while the operand port is stalled
    ready_forced_low  = 1'b1;
    scheduler.enabled = 1'b1;
    cycles(60);
    read_status(awake, intake_empty);
    if (intake_empty)
      error("STATUS shows the intake queue empty while operations wait in it");
    scheduler.enabled = 1'b0;
    ready_forced_low  = 1'b0;
    wait_delivered(500);

    // sleep disabled: banks woken for the writes stay awake
    write_register(RP_CTRL, 32'h0000_1000);
    for (int number = 0; number < 12; number++)
      send_result(1, number, '1);
    wait_delivered(300);
    cycles(40);
    read_status(awake, intake_empty);
    awake_first = 32'(awake);
    if (awake != 6'h3F || !intake_empty)
      error($sformatf("STATUS awake %06b intake empty %b with sleep disabled, expected 111111 and 1", awake, intake_empty));
    cycles(300);
    read_status(awake, intake_empty);
    if (32'(awake) != awake_first)
      error($sformatf("awake banks changed from %06b to %06b with sleep disabled", awake_first[5:0], awake));

    // idle limit 255 keeps live banks awake, 4 lets them sleep
    write_register(RP_CTRL, 32'h0000_FF01);
    send_op(1, 0, 1, 2);
    send_op(1, 3, 4, 5);
    send_op(1, 6, 7, 8);
    send_op(1, 9, 10, 11);
    wait_delivered(300);
    read_status(awake, intake_empty);
    if (awake != 6'h3F)
      error($sformatf("STATUS awake %06b soon after reads with an idle limit of 255", awake));
    write_register(RP_CTRL, 32'h0000_0401);
    wait_asleep(200);
    check_counters();

    reg_reset_alone();
  endtask

  // --------------------------------------------------------------------------
  // Wake and replay from all banks asleep
  // --------------------------------------------------------------------------

  function automatic int wake_delay(input int warp, input int source0, input int source1, input int source2);
    logic [BANKS-1:0] banks;
    int               picked [SOURCES];
    picked = '{source0, source1, source2};
    banks  = '0;
    foreach (picked[s])
      if (picked[s] >= 0)
        banks[address(warp, picked[s]) % BANKS] = 1'b1;
    if (banks == '0)
      return -1;
    return WAKE_CYCLES + 2 * ($countones(banks) - 1);
  endfunction

  // With no live register, every bank sleeps once its reads are granted, and
  // the sequencer is free again long before the next operation arrives. The
  // first operation offered after a quiet spell therefore wakes each of its
  // banks from sleep, one bank index every two cycles, and its hint is exact.
  task automatic cold_ops(input int warp, input int source0, input int source1, input int source2,
                          input int extra_warp, input int extra0, input int extra1, input int extra2);
    int expected;
    clear_hints();
    send_op(warp, source0, source1, source2);
    if (extra_warp >= 0)
      send_op(extra_warp, extra0, extra1, extra2);
    wait_delivered(300);
    expected = wake_delay(warp, source0, source1, source2);
    if (expected < 0) begin
      if (extra_warp < 0 && hint_delays.size() != 0)
        error($sformatf("operation of warp %0d with no valid source gave %0d replay hints", warp, hint_delays.size()));
    end
    else if (hint_delays.size() == 0) begin
      error($sformatf("operation of warp %0d on sleeping banks (r%0d r%0d r%0d) gave no replay hint",
                      warp, source0, source1, source2));
    end
    else if (hint_warps[0] != warp || hint_delays[0] != expected) begin
      error($sformatf("operation of warp %0d on sleeping banks (r%0d r%0d r%0d): hint for warp %0d with delay %0d, expected delay %0d",
                      warp, source0, source1, source2, hint_warps[0], hint_delays[0], expected));
    end
    else if (extra_warp < 0 && hint_delays.size() != 1) begin
      error($sformatf("operation of warp %0d gave %0d replay hints", warp, hint_delays.size()));
    end
  endtask

  task automatic cold_op(input int warp, input int source0, input int source1, input int source2);
    cold_ops(warp, source0, source1, source2, -1, -1, -1, -1);
  endtask

  // Operations of their own warps offered back to back to a quiet block,
  // each reading one register in every bank of its mask. Each bank is
  // asleep when first named, so every operation is replayed. The first
  // naming of a bank starts it two cycles after the previous start, and the
  // hint of an operation naming only waking banks is the count left on the
  // latest of them.
  task automatic wake_chain(input logic [BANKS-1:0] masks [], input int first_warp);
    int               picked [SOURCES];
    int               warp;
    int               found;
    int               expected;
    int               last_delay;
    longint           last_cycle;
    logic [BANKS-1:0] named;
    logic [BANKS-1:0] fresh;
    logic [BANKS-1:0] latest;
    string            chain_text;

    clear_hints();
    chain_text = "";
    foreach (masks[k]) begin
      warp = (first_warp + k) % WARPS;
      foreach (picked[t])
        picked[t] = -1;
      found = 0;
      for (int bank = 0; bank < BANKS; bank++)
        if (masks[k][bank])
          picked[found++] = number_in_bank(warp, bank);
      send_op(warp, picked[0], picked[1], picked[2]);
      chain_text = $sformatf("%s %06b", chain_text, masks[k]);
    end
    wait_delivered(300);

    named      = '0;
    latest     = '0;
    last_delay = 0;
    last_cycle = 0;
    foreach (masks[k]) begin
      warp  = (first_warp + k) % WARPS;
      found = -1;
      foreach (hint_warps[i])
        if (hint_warps[i] == warp && found < 0)
          found = i;
      if (found < 0) begin
        error($sformatf("wake chain%s: operation %0d (warp %0d) gave no replay hint", chain_text, k, warp));
        return;
      end
      fresh = masks[k] & ~named;
      if (fresh != '0) begin
        expected = WAKE_CYCLES;
        if (named != '0 && last_delay + 2 - int'(hint_cycles[found] - last_cycle) > expected)
          expected = last_delay + 2 - int'(hint_cycles[found] - last_cycle);
        expected += 2 * ($countones(fresh) - 1);
        named |= fresh;
        latest = fresh;
      end
      else begin
        expected = last_delay - int'(hint_cycles[found] - last_cycle);
      end
      if ((latest & ~masks[k]) == '0 && hint_delays[found] != expected)
        error($sformatf("wake chain%s: operation %0d (warp %0d) hint delay %0d, expected %0d",
                        chain_text, k, warp, hint_delays[found], expected));
      else if (hint_delays[found] < 1 || hint_delays[found] > expected)
        error($sformatf("wake chain%s: operation %0d (warp %0d) hint delay %0d, expected 1 to %0d",
                        chain_text, k, warp, hint_delays[found], expected));
      if (fresh != '0) begin
        last_delay = hint_delays[found];
        last_cycle = hint_cycles[found];
      end
    end
  endtask

  task automatic test_wake_replay();
    logic [BANKS-1:0] chain [];
    int          gaps [12];
    int          warp;
    int          number;
    int          picked [SOURCES];
    logic [31:0] data;

    gaps = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 13, 20, 40};
    start_up();
    latency_limit          = 100;
    board.wake_slack_limit = 12;

    // banks asleep, no live register, r0 to r2 never written
    cold_op(0, 0, 1, 2);
    foreach (gaps[i]) begin
      cycles(gaps[i]);
      cold_op(0, 0, 1, 2);
    end

    cycles(30);
    cold_op(0, 0, 6, 12);

    // one source at a time in each bank
    for (int s = 0; s < SOURCES; s++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        warp   = random.below(WARPS);
        number = number_in_bank(warp, bank);
        number += BANKS * random.below((REGS - 1 - number) / BANKS + 1);
        foreach (picked[t])
          picked[t] = t == s ? number : -1;
        cycles(random.between(0, 6));
        cold_op(warp, picked[0], picked[1], picked[2]);
      end
    end

    cycles(30);
    cold_ops(5, 3, 4, 5, 5, 3, 4, 5);
    cold_ops(9, 0, 1, 2, 9, 7, 8, -1);
    cold_ops(11, 6, 7, 8, 12, 0, 1, 2);

    // a bank named again while waking, for every ordered pair of banks
    for (int first = 0; first < BANKS; first++) begin
      for (int second = 0; second < BANKS; second++) begin
        if (first != second) begin
          chain = '{6'(1) << first, (6'(1) << first) | (6'(1) << second), 6'(1) << second,
                    (6'(1) << first) | (6'(1) << second)};
          wake_chain(chain, random.below(WARPS));
          cycles(random.between(0, 4));
        end
      end
    end
    chain = '{6'b000111, 6'b011000, 6'b100000, 6'b010001};
    wake_chain(chain, 0);
    chain = '{6'b111000, 6'b000111, 6'b101000, 6'b000101};
    wake_chain(chain, 4);
    chain = '{6'b001010, 6'b101010, 6'b010101, 6'b001000};
    wake_chain(chain, 8);

    for (int k = 0; k < 12; k++) begin
      cycles(random.between(0, 12));
      warp = random.below(WARPS);
      if (random.chance(50))
        cold_ops(warp, random.below(REGS), random.below(REGS), random.below(REGS),
                 random.below(WARPS), random.below(REGS), -1, random.below(REGS));
      else
        cold_op(warp, random.below(REGS), random.below(REGS), random.below(REGS));
    end

    // A result's bank and three banks of an operation named in or near one
    // cycle, then an operation on a fifth bank. With an idle limit of 0 the
    // written bank sleeps as soon as it is written back.
    write_register(RP_CTRL, 32'h0000_0001);
    for (int offset = -2; offset < 2; offset++) begin
      cycles(20);
      clear_hints();
      if (offset >= 0) begin
        send_result(16, number_in_bank(16, 0), '1);
        while (res_current == null)
          @(negedge clk);
        cycles(offset);
      end
      send_op(17, number_in_bank(17, 1), number_in_bank(17, 2), number_in_bank(17, 3));
      send_op(18, number_in_bank(18, 4), -1, -1);
      if (offset < 0) begin
        cycles(-offset - 1);
        send_result(16, number_in_bank(16, 0), '1);
      end
      wait_delivered(300);
      if (hint_warps.size() != 2 || hint_warps[0] != 17 || hint_warps[1] != 18) begin
        error($sformatf("result and operations on sleeping banks, offset %0d: %0d replay hints", offset, hint_warps.size()));
      end
      else begin
        if (hint_delays[0] < WAKE_CYCLES + 4 || hint_delays[0] > WAKE_CYCLES + 6)
          error($sformatf("operation on three sleeping banks beside a result, offset %0d: hint delay %0d, expected %0d to %0d",
                          offset, hint_delays[0], WAKE_CYCLES + 4, WAKE_CYCLES + 6));
        if (hint_delays[1] < hint_delays[0] + 2 - int'(hint_cycles[1] - hint_cycles[0]))
          error($sformatf("operation on a fifth sleeping bank, offset %0d: hint delay %0d, at least %0d expected",
                          offset, hint_delays[1], hint_delays[0] + 2 - int'(hint_cycles[1] - hint_cycles[0])));
      end
    end

    cycles(8);
    read_register(RP_REPLAYS, data);
    if (longint'(data) < board.hints)
      error($sformatf("REPLAYS reads %0d, fewer than the %0d hints seen", data, board.hints));
    read_wakes(data);
    if (data == '0)
      error("WAKES reads 0 after wakes from sleep");
    check_counters();
    latency_limit = 0;
  endtask

  // --------------------------------------------------------------------------
  // Initial credits with a late result sender
  // --------------------------------------------------------------------------

  task automatic check_initial_credits(input string what);
    cycles(CREDIT_DELAY + RESULT_DEPTH + 20);
    if (credits_lost != 0)
      error($sformatf("%s: %0d credits came while the sender was still in reset", what, credits_lost));
    if (credits_since_reset != RESULT_DEPTH || sender.credits != RESULT_DEPTH)
      error($sformatf("%s: %0d credits after reset, sender holds %0d, expected %0d",
                      what, credits_since_reset, sender.credits, RESULT_DEPTH));
    if (first_credit_since < CREDIT_DELAY || first_credit_since > CREDIT_DELAY + 5)
      error($sformatf("%s: first credit %0d edges after release, expected about %0d", what, first_credit_since, CREDIT_DELAY));
    if (!credits_in_a_row)
      error($sformatf("%s: initial credits not on consecutive cycles", what));
    note($sformatf("%s: first credit %0d edges after release", what, first_credit_since));
  endtask

  task automatic results_and_reads(input int count);
    int warp;
    int number;
    for (int k = 0; k < count; k++) begin
      warp   = random.below(2);
      number = random.below(REGS);
      send_result(warp, number, random.chance(25) ? partial_lanes() : '1);
      if (k % 3 == 2)
        send_op(warp, number, random.below(REGS), -1);
    end
    wait_delivered(2000);
    cycles(20);
    if (sender.credits != RESULT_DEPTH)
      error($sformatf("sender holds %0d credits after its results were taken, expected %0d", sender.credits, RESULT_DEPTH));
  endtask

  // --------------------------------------------------------------------------
  // Least recently used clean entry as the victim
  // --------------------------------------------------------------------------

  // A core reset empties the cache, so the order of use is known. Eight
  // registers fill it, the ones filled at positions earlier and later are
  // written again in that order, and six new registers evict the rest. One
  // more miss must evict earlier and keep later, so the read of later that
  // follows is a cache hit. Later is the only register of bank 5, so no
  // bank 5 read or write-back comes after its write-back, and STATUS must
  // show bank 5 asleep one idle limit after it. Warp 9 holds every register
  // of a case, register r in bank r mod 6.
  localparam int LRU_WARP  = 9;
  localparam int LRU_LIMIT = 160;

  task automatic lru_case(input int earlier, input int later);
    int          numbers [CACHE_ENTRIES];
    int          spare;
    longint      written;
    logic [5:0]  awake;
    bit          intake_empty;

    core_reset(40);
    wait_core_open();
    wait_initial_credits(60);
    write_register(RP_CTRL, 32'(LRU_LIMIT) << 8 | 32'h1);

    spare = 0;
    foreach (numbers[e]) begin
      if (e == later) begin
        numbers[e] = BANKS - 1;
      end
      else begin
        if (spare % BANKS == BANKS - 1)
          spare++;
        numbers[e] = spare++;
      end
    end
    foreach (numbers[e])
      send_result(LRU_WARP, numbers[e], '1);
    wait_delivered(100);
    cycles(12);
    send_result(LRU_WARP, numbers[earlier], '1);
    wait_delivered(100);
    cycles(12);
    send_result(LRU_WARP, numbers[later], '1);
    wait_delivered(100);
    written = cycle;
    cycles(12);
    for (int k = 0; k < CACHE_ENTRIES - 1; k++) begin
      if (spare % BANKS == BANKS - 1)
        spare++;
      send_result(LRU_WARP, spare++, '1);
    end
    wait_delivered(100);

    while (cycle < written + 90)
      @(negedge clk);
    send_op(LRU_WARP, numbers[later], -1, -1);
    wait_delivered(100);
    while (cycle < written + LRU_LIMIT + 32)
      @(negedge clk);
    read_status(awake, intake_empty);
    if (awake[BANKS-1] !== 1'b0)
      error($sformatf("cache order, fill %0d written again before fill %0d: bank 5 awake %0d cycles after its last write-back, idle limit %0d",
                      earlier, later, access_start - written, LRU_LIMIT));
  endtask

  task automatic test_credit();
    int delay;

    start_up();
    check_initial_credits("start");
    warm_up(0, 2);
    results_and_reads(24);

    for (int round = 0; round < 4; round++) begin
      case (round)
        0:       delay = 10;
        1:       delay = 0;
        2:       delay = 5;
        default: delay = random.between(1, 9);
      endcase
      credits_lost   = 0;
      sender_release = 1'b0;
      core_reset(8);
      repeat (delay) @(posedge clk);
      #0.2;
      sender_release = 1'b1;
      check_initial_credits($sformatf("sender %0d cycles late", delay));
      warm_up(0, 2);
      results_and_reads(30);
    end

    // reset again in the middle of the initial credits
    core_reset(6);
    while (credits_since_reset < 3)
      @(negedge clk);
    core_reset(6);
    check_initial_credits("reset during the initial credits");
    warm_up(0, 2);
    results_and_reads(24);

    for (int earlier = 0; earlier < CACHE_ENTRIES; earlier++)
      for (int later = 0; later < CACHE_ENTRIES; later++)
        if (later != earlier)
          lru_case(earlier, later);
  endtask

  // --------------------------------------------------------------------------
  // Partial result read back at once while evictions go on
  // --------------------------------------------------------------------------

  task automatic test_wb_hazard();
    int warp;
    int number;
    int lane;
    int other;

    start_up();
    warm_up(0, 4);
    for (int round = 0; round < 16; round++) begin
      warp   = round < 8 ? 0 : random.below(4);
      number = round < 8 ? 0 : random.below(REGS);
      lane   = round < 8 ? 0 : random.below(LANES);

      // read at the same edge as the result, the next edge, or two later
      send_result(warp, number, lanes_t'(1) << lane);
      if (round % 3 != 0) begin
        while (sender.directed.size() != 0)
          @(negedge clk);
        cycles(round % 3 - 1);
      end
      send_op(warp, number, -1, number);

      for (int k = 0; k < 12; k++) begin
        other = random.below(4 * REGS);
        if (other != address(warp, number))
          send_result(other / REGS, other % REGS, random.chance(30) ? partial_lanes() : '1);
        if (k % 2 == 0)
          send_op(warp, number, -1, random.below(REGS));
      end
      wait_delivered(1000);
      cycles(20);
      send_op(warp, number, number, number);
      wait_delivered(300);
    end
    if (same_edge_reads == 0)
      error("no read was accepted at the same edge as its register's result");
    note($sformatf("%0d reads accepted at the edge of their register's result", same_edge_reads));

    results_backlog();
  endtask

  // --------------------------------------------------------------------------
  // Results queued behind a cache of dirty entries
  // --------------------------------------------------------------------------

  // Bank 5 is named after the other five banks, so its wake starts last and
  // the cache fills with its dirty entries and one of bank 4, a different
  // entry each round. The later results wait in the result buffer, among
  // them three that operations read, in every source, from awake bank 0.
  // The first of them takes the bank 4 entry once it is written back, and
  // one operation per collector reads it. Thirteen results per round move
  // the queue by one slot each round. Every register written is read back
  // from its bank at the end.
  function automatic int backlog_address(input int round, input int k);
    // even and odd rows of bank 5 in turn, 64 of each
    return (k % 2 == 0 ? 5 : 11) + 12 * ((5 * round + k / 2) % 64);
  endfunction

  task automatic results_backlog();
    int anchor;
    int reader;
    int written [$];
    int a;
    int k;

    write_register(RP_CTRL, 32'h0000_1801);
    anchor = number_in_bank(23, 0);
    send_result(23, anchor, '1);
    wait_delivered(200);
    cycles(60);

    for (int round = 0; round < 2 * CACHE_ENTRIES; round++) begin
      send_op(20, number_in_bank(20, 0), number_in_bank(20, 1), number_in_bank(20, 2));
      send_op(21, number_in_bank(21, 3), number_in_bank(21, 4), -1);
      cycles(1);
      k = 0;
      for (int position = 0; position < 13; position++) begin
        if (position >= 8 && position < 11) begin
          reader = anchor + BANKS * (position - 7);
          send_result(23, reader, '1);
          repeat (position == 8 ? NUM_COLLECTORS : 1)
            send_op(23, reader, reader, reader);
        end
        else if (position == round % CACHE_ENTRIES) begin
          a = REGS * 18 + number_in_bank(18, 4) + BANKS * (round % 5);
          written.push_back(a);
          send_result(a / REGS, a % REGS, '1);
        end
        else begin
          a = backlog_address(round, k++);
          written.push_back(a);
          send_result(a / REGS, a % REGS, '1);
        end
      end
      wait_delivered(500);
      cycles(50);
    end

    // evict, then read every register written from its bank
    for (int number = 0; number < CACHE_ENTRIES + 2; number++)
      send_result(19, number, '1);
    wait_delivered(300);
    foreach (written[i])
      send_op(written[i] / REGS, written[i] % REGS, -1, -1);
    send_op(23, anchor, anchor + BANKS, anchor + 2 * BANKS);
    send_op(23, anchor + 3 * BANKS, -1, -1);
    wait_delivered(1000);
  endtask


  // --------------------------------------------------------------------------
  // Directed cases of the protocol models
  // --------------------------------------------------------------------------

  localparam int CASE_COUNT = 20;
  localparam string CASE_NAMES [CASE_COUNT] = '{
    "arrival_order", "replay_bank_sleep", "partial_read_writeback", "credit_in_reset",
    "merge_during_writeback", "exit_behind_result", "read_behind_result", "partial_lanes",
    "intake_double_dispatch", "wake_staging", "wake_four_cycles", "operand_landing",
    "intake_depth", "message_replay_sleep", "message_writeback_mask", "message_lane_mask",
    "message_exit", "message_collector_reuse", "message_dirty_read", "message_credit"};

  // The block returns its first credit 20 edges after the reset pin rises,
  // against two cycles in the pipeline model, so a pipeline case's cycle 0
  // is placed 16 edges after the rise and its sender leaves reset before
  // that credit. The model's idle limit of one cycle is written across the
  // core reset, which performs the write once the reset ends.
  localparam int CASE_START = 16;
  localparam logic [31:0] CASE_CTRL = 32'h0000_0101;

  int          case_results [$];
  int          case_wake_mark;
  bit          fill_due;
  bit          case_behind_cache;
  logic [31:0] case_wakes_before;

  function automatic bit case_exit_waiting(input int warp);
    if (op_current != null && op_current.exit_op && op_current.warp == warp)
      return 1'b1;
    foreach (scheduler.directed[k])
      if (scheduler.directed[k].exit_op && scheduler.directed[k].warp == warp)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit case_exit_beside(input orf_case c, input int i);
    for (int k = 0; k < i; k++)
      if (c.kind[k] == CASE_OP && c.exit_op[k] && c.warp[k] == c.warp[i] && c.at[k] == c.at[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic case_event(input orf_case c, input int i);
    orf_result result;
    bit        bare;
    case (c.kind[i])
      CASE_SENDER_RELEASE: begin
        sender_release  = 1'b1;
        sender_withhold = 1'b0;
      end
      CASE_OP: begin
        // Behind the dirty cache an exit goes without sources, because a
        // read of the result that it waits for would hold it just as long.
        bare = case_behind_cache && c.exit_op[i];
        scheduler.directed.push_back(scheduler.direct_op(c.warp[i], bare ? -1 : c.source0[i], bare ? -1 : c.source1[i],
                                                         bare ? -1 : c.source2[i], c.exit_op[i]));
      end
      CASE_RESULT: begin
        // A result after an exit of its warp belongs to the slot's next
        // warp, so the exit must be taken first. A result listed in the
        // exit's own cycle goes out with it and belongs to the old warp.
        while (!case_exit_beside(c, i) && case_exit_waiting(c.warp[i]))
          @(negedge clk);
        result = scheduler.direct_result(c.warp[i], c.number[i], c.lanes[i]);
        for (int lane = 0; lane < LANES; lane++)
          result.data[32*lane +: 32] = 32'(c.value[i]);
        sender.directed.push_back(result);
        case_results.push_back(address(c.warp[i], c.number[i]));
      end
      CASE_READY_LOW: begin
        ready_forced_low = 1'b1;
        @(negedge clk);
        ready_forced_low = 1'b0;
      end
      CASE_DRAIN_ALL: begin
        sender_release  = 1'b1;
        sender_withhold = 1'b0;
        wait_delivered(500);
      end
      default: ;
    endcase
  endtask

  // From the core reset, as the case is written
  task automatic replay_pipeline(input orf_case c);
    logic [31:0] unused;
    bit          done;
    bit          finished;

    sender_release = 1'b0;
    finished       = 1'b0;
    fork
      begin
        rp_access(1'b1, RP_CTRL, CASE_CTRL, 1'b0, unused, done);
        finished = 1'b1;
      end
    join_none
    wait_rp_req();
    cycles(2);
    ack_forbidden = 1'b1;
    core_reset(40);
    bank_states.ctrl_begin(CASE_CTRL, cycle);
    credits_lost = 0;
    wait_core_open();
    ack_forbidden = 1'b0;

    foreach (c.kind[i]) begin
      while (core_since < CASE_START + c.at[i])
        @(negedge clk);
      case_event(c, i);
    end
    sender_release = 1'b1;
    while (!finished)
      @(negedge clk);
    if (!done)
      error($sformatf("case %s: CTRL write across the core reset did not complete", c.name));
    regmodel.write(RP_CTRL, CASE_CTRL);
    if (credits_lost != 0)
      error($sformatf("case %s: %0d credits came while the sender was in reset", c.name, credits_lost));
    if (first_credit_since < CREDIT_DELAY)
      error($sformatf("case %s: first credit %0d edges after the reset, before CREDIT_DELAY", c.name, first_credit_since));
  endtask

  // A quiet block whose registers named by the case hold known values
  // outside the cache, with every bank asleep. The sender keeps its credits
  // but sends nothing until the case releases it.
  task automatic replay_defined(input orf_case c, input bit behind_cache);
    int     named [$];
    longint start;
    write_register(RP_CTRL, CASE_CTRL);
    foreach (c.kind[i]) begin
      if (c.kind[i] == CASE_RESULT)
        named.push_back(address(c.warp[i], c.number[i]));
      if (c.kind[i] == CASE_OP) begin
        if (c.source0[i] >= 0)
          named.push_back(address(c.warp[i], c.source0[i]));
        if (c.source1[i] >= 0)
          named.push_back(address(c.warp[i], c.source1[i]));
        if (c.source2[i] >= 0)
          named.push_back(address(c.warp[i], c.source2[i]));
      end
    end
    named = named.unique();
    foreach (named[k])
      send_result(named[k] / REGS, named[k] % REGS, '1);
    for (int k = 0; k < CACHE_ENTRIES + 2; k++)
      send_result(22, k, '1);
    wait_delivered(300);
    wait_asleep(300);
    read_wakes(case_wakes_before);
    case_wake_mark = bank_states.wake_edge.size();
    fill_due = behind_cache;
    if (fill_due && !c.kind.find_first_index(k) with (k == CASE_RESULT).size()) begin
      fill_cache_dirty();
      fill_due = 1'b0;
    end
    foreach (c.kind[i])
      if (c.kind[i] == CASE_SENDER_HOLD)
        sender_withhold = 1'b1;
    start = cycle;
    foreach (c.kind[i]) begin
      while (cycle < start + c.at[i])
        @(negedge clk);
      if (fill_due && c.kind[i] == CASE_RESULT) begin
        fill_cache_dirty();
        fill_due = 1'b0;
      end
      case_event(c, i);
    end
    sender_withhold = 1'b0;
  endtask

  // Operations two cycles ahead queue the wakes of banks 0 to 4, so that
  // bank 5 starts last while eight results fill the cache with its dirty
  // entries. Results that follow within about ten cycles wait in the result
  // buffer, so the fill goes just before the case's first result.
  task automatic fill_cache_dirty();
    int bank_five [$];
    for (int a = 20 * REGS; a < 22 * REGS; a++)
      if (a % BANKS == BANKS - 1)
        bank_five.push_back(a);
    send_op(19, number_in_bank(19, 0), number_in_bank(19, 1), number_in_bank(19, 2));
    send_op(19, number_in_bank(19, 3), number_in_bank(19, 4), -1);
    cycles(2);
    for (int k = 0; k < CACHE_ENTRIES; k++)
      send_result(bank_five[k] / REGS, bank_five[k] % REGS, '1);
    while (sender.directed.size() != 0)
      @(negedge clk);
  endtask

  // The message model has no clock and no reset. Its registers, warp 0
  // r0 and r1, get known values and leave the cache, every bank sleeps,
  // and the arrivals follow one per cycle in step order.
  task automatic replay_message(input orf_case c, input bit behind_cache);
    longint start;
    write_register(RP_CTRL, CASE_CTRL);
    send_result(0, 0, '1);
    send_result(0, 1, '1);
    for (int k = 0; k < CACHE_ENTRIES + 2; k++)
      send_result(22, k, '1);
    wait_delivered(300);
    wait_asleep(300);
    read_wakes(case_wakes_before);
    case_wake_mark = bank_states.wake_edge.size();
    fill_due = behind_cache;
    if (fill_due && !c.kind.find_first_index(k) with (k == CASE_RESULT).size()) begin
      fill_cache_dirty();
      fill_due = 1'b0;
    end
    start = cycle;
    foreach (c.kind[i]) begin
      while (cycle < start + c.at[i])
        @(negedge clk);
      if (fill_due && c.kind[i] == CASE_RESULT) begin
        fill_cache_dirty();
        fill_due = 1'b0;
      end
      case_event(c, i);
    end
  endtask

  // After the case, the wake count is judged, and every register the case
  // wrote is read back from the cache where it still is and from its bank
  // once the cache has been refilled.
  task automatic replay_pass(input orf_case c, input int pass);
    longint      passes_before;
    longint      delivered_before;
    int          hints_before;
    logic [31:0] wakes;
    int          written [$];
    string       start;
    int          sure;
    int          possible;

    case_results.delete();
    passes_before    = board.passes;
    delivered_before = board.delivered;
    hints_before     = hint_warps.size();
    if (pass == 2)
      start = "behind a cache of dirty entries";
    else if (c.message_model)
      start = "from a quiet block";
    else if (pass == 0)
      start = "from the core reset";
    else
      start = "from known registers";

    // one call site each, so that every replay is compiled once
    case_behind_cache = pass == 2;
    if (c.message_model)
      replay_message(c, pass == 2);
    else if (pass == 0)
      replay_pipeline(c);
    else
      replay_defined(c, pass == 2);
    wait_delivered(500);
    wait_asleep(300);
    read_wakes(wakes);
    if (c.message_model || pass != 0) begin
      wakes = wakes - case_wakes_before;
      bank_states.wakes_since(case_wake_mark, sure, possible);
      if (wakes < sure || wakes > sure + possible)
        error($sformatf("case %s: WAKES rose by %0d, the model counts %0d to %0d bank wakes",
                        c.name, wakes, sure, sure + possible));
    end
    else begin
      sure     = bank_states.wakes_low;
      possible = bank_states.wakes_high - bank_states.wakes_low;
    end

    if (c.name == "arrival_order" && board.passes == passes_before)
      error("case arrival_order: no operation passed the replayed one");

    // Each register is read twice in a row, first on two sources, so that
    // the first read's last grant falls in the cycle of the second's
    // allocation.
    written = case_results.unique();
    foreach (written[i]) begin
      send_op(written[i] / REGS, written[i] % REGS, -1, written[i] % REGS);
      send_op(written[i] / REGS, written[i] % REGS, -1, -1);
    end
    wait_delivered(300);
    for (int k = 0; k < CACHE_ENTRIES + 2; k++)
      send_result(23, k, '1);
    wait_delivered(300);
    foreach (written[i])
      send_op(written[i] / REGS, written[i] % REGS, -1, -1);
    wait_delivered(300);
    note($sformatf("case %s %s: %0d operand sets, %0d hints, %0d registers read back, %0d wakes against %0d to %0d",
                   c.name, start, board.delivered - delivered_before, hint_warps.size() - hints_before,
                   written.size(), wakes, sure, sure + possible));
  endtask

  task automatic replay_case(input string name);
    orf_case c;
    c = new();
    if (!c.read({"tests/cases/", name, ".txt"}, name)) begin
      error(c.problem);
      return;
    end
    note($sformatf("case %s, %s, model failure: %s", name, c.variant, c.failure));
    // one call site, so that the pass is compiled once
    for (int pass = 0; pass < 3; pass++)
      if (pass != 1 || !c.message_model)
        replay_pass(c, pass);
  endtask

  task automatic test_cases();
    string only;
    only = "";
    void'($value$plusargs("case=%s", only));
    start_up();
    latency_limit          = 200;
    board.wake_slack_limit = 12;
    foreach (CASE_NAMES[k])
      if (only == "" || only == CASE_NAMES[k])
        replay_case(CASE_NAMES[k]);
    latency_limit          = 0;
    board.wake_slack_limit = 0;
  endtask

  // --------------------------------------------------------------------------
  // Register port across core resets
  // --------------------------------------------------------------------------

  // The runs rp_reset_long, rp_reset_short and rp_reset_rdata put core
  // resets into register port handshakes and judge every acknowledge by
  // the model above (section 8.3). Their failures are counted by check, so
  // a run goes on to its last trial, and each prints its counts and the
  // closest load of rp_rdata to a change of the read data register.

  // The requester of rp_reset_long samples rp_ack at each rising reg_clk
  // edge and drives its outputs RPX_DRIVE_NS after it
  localparam real RPX_DRIVE_NS = 0.1;

  task automatic rpx_begin();
    error_limit = 1_000_000;
    rpx_model   = 1'b1;
    rpx_scratch.delete();
    rpx_scratch.push_back('0);
  endtask

  function automatic longint rpx_now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Moves reg_clk so that its rising edges lie offset_ps after a rising clk
  // edge, with the port idle
  task automatic rpx_reg_offset(input int offset_ps);
    longint period_ps;
    longint current;
    longint stretch;
    @(posedge reg_clk);
    period_ps = longint'(period_ns * 1000.0);
    current   = (rpx_now_ps() - period_ps / 2) % period_ps;
    stretch   = ((longint'(offset_ps) - current) % period_ps + period_ps) % period_ps;
    if (stretch != 0) begin
      reg_stretch_ns = real'(stretch) / 1000.0;
      repeat (2) @(posedge reg_clk);
    end
  endtask

  // until a rising edge samples rp_ack low
  task automatic rpx_wait_ack_low();
    int waited;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (rp_ack === 1'b0)
        return;
      waited++;
      if (waited > RP_TIMEOUT) begin
        error($sformatf("rp_ack still high %0d reg_clk cycles on", RP_TIMEOUT));
        return;
      end
    end
  endtask

  // until a rising edge samples rp_ack high
  task automatic rpx_wait_ack(output logic [31:0] rdata, output bit done);
    int waited;
    waited = 0;
    done   = 1'b0;
    rdata  = '0;
    forever begin
      @(posedge reg_clk);
      if (rp_ack === 1'b1) begin
        rdata = rp_rdata;
        done  = 1'b1;
        return;
      end
      waited++;
      if (waited > RP_TIMEOUT) begin
        error($sformatf("no rp_ack for %0d reg_clk cycles, address %02h", RP_TIMEOUT, rp_addr));
        return;
      end
    end
  endtask

  // One process puts in the core resets of rp_reset_short and
  // rp_reset_rdata. Once armed, it waits for rp_req to rise and, with stage
  // set, for the reg_clk synchronizer's first stage to take the
  // acknowledge; delay_ns later rst_n falls, for edges rising clk edges and
  // rise_frac of a period, or with rise_frac 0 for edges clk periods.
  bit  rpx_inject_armed = 1'b0;
  bit  rpx_inject_stage = 1'b0;
  real rpx_inject_delay = 0.0;
  int  rpx_inject_edges = 0;
  real rpx_inject_frac  = 0.0;

  task automatic rpx_inject(input bit stage, input real delay_ns, input int edges, input real rise_frac);
    rpx_inject_stage = stage;
    rpx_inject_delay = delay_ns;
    rpx_inject_edges = edges;
    rpx_inject_frac  = rise_frac;
    rpx_injected     = 1'b0;
    rpx_inject_armed = 1'b1;
  endtask

  initial begin : rpx_injector
    forever begin
      wait (rpx_inject_armed);
      wait (rp_req === 1'b1);
      // The synchronizer's first stage takes the acknowledge at the second
      // reg_clk edge of the request, the core having performed it in between
      if (rpx_inject_stage)
        repeat (2) @(posedge reg_clk);
      #(rpx_inject_delay);
      rst_n = 1'b0;
      if (rpx_inject_frac > 0.0) begin
        repeat (rpx_inject_edges) @(posedge clk);
        #(period_ns * rpx_inject_frac);
      end
      else begin
        #(period_ns * rpx_inject_edges);
      end
      rst_n = 1'b1;
      rpx_inject_armed = 1'b0;
      rpx_injected     = 1'b1;
    end
  end

  task automatic rpx_raise(input bit write, input logic [7:0] word_address, input logic [31:0] wdata);
    #(RPX_DRIVE_NS);
    rp_write = write;
    rp_addr  = word_address;
    rp_wdata = wdata;
    rp_req   = 1'b1;
  endtask

  // A write of SCRATCH is acknowledged and rp_req stays high. 1 ns later
  // rst_n falls for length clk edges. The requester drops rp_req drop_ns
  // after rst_n rises and raises a read of SCRATCH at once, and a later read
  // shows what SCRATCH holds.
  task automatic rpx_long_trial(input int trial, input int length, input real drop_ns);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] later;
    bit          done;
    bit          later_done;
    int          waited;
    int          errors_before;
    longint      period_ps;
    longint      now_ps;
    longint      ack_ps;
    longint      fall_ps;
    longint      rise_ps;
    longint      drop_ps;
    longint      edge_ps;
    string       held;

    errors_before = errors;
    period_ps = longint'(period_ns * 1000.0);
    value     = random.word() | 32'h0001_0000;
    rpx_wait_ack_low();
    rpx_raise(1'b1, RP_SCRATCH, value);
    waited = 0;
    while (rp_ack !== 1'b1 && waited <= RP_TIMEOUT) begin
      @(posedge rp_ack or posedge reg_clk);
      waited++;
    end
    if (rp_ack !== 1'b1) begin
      error($sformatf("long reset trial %0d: write of SCRATCH not acknowledged", trial));
      rp_req = 1'b0;
      rpx_wait_ack_low();
      return;
    end

    // rst_n falls 1 ns after the acknowledge and rises 500 ps after the
    // length-th rising clk edge; rp_req falls drop_ns after that, never on
    // a reg_clk edge
    ack_ps  = rpx_now_ps();
    fall_ps = ack_ps + 1000;
    rise_ps = ((fall_ps - period_ps / 2) / period_ps + length) * period_ps + period_ps / 2 + 500;
    drop_ps = rise_ps + longint'(drop_ns * 1000.0);
    edge_ps = ((drop_ps - ack_ps) % 10000 + 10000) % 10000;
    if (edge_ps < 3 || edge_ps > 9997)
      drop_ps += 7;
    now_ps = rpx_now_ps();
    fork
      begin
        #(real'(fall_ps - now_ps) / 1000.0);
        rst_n = 1'b0;
        #(real'(rise_ps - fall_ps) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        #(real'(drop_ps - now_ps) / 1000.0);
        rp_req = 1'b0;
        rpx_wait_ack_low();
        rpx_raise(1'b0, RP_SCRATCH, '0);
        rpx_wait_ack(data, done);
        #(RPX_DRIVE_NS);
        rp_req = 1'b0;
        rpx_wait_ack_low();
      end
    join
    held = rpx_held_text();
    wait_core_open();
    cycles(8);
    rp_access(1'b0, RP_SCRATCH, '0, 1'b0, later, later_done);
    note($sformatf("long reset trial %0d: %0d clk edges, rp_req dropped %0.3f ns after rst_n rose, write %08h, held: %s, read %s %08h, later read %08h%s",
                   trial, length, real'(drop_ps - rise_ps) / 1000.0, value, held, done ? "returns" : "not done", data, later,
                   errors != errors_before ? $sformatf(", %0d failures", errors - errors_before) : ""));
  endtask

  task automatic test_rp_reset_long();
    int trials;
    run_limit = 200_000;
    start_up();
    rpx_begin();
    trials = 0;
    // 64 edges put E3 3.6 ns after a reg_clk edge, 62 edges 1.1 ns after
    // one, within the clk period in which that edge may count either way
    for (int variant = 0; variant < 2; variant++)
      for (int step = 0; step < 40; step++) begin
        rpx_long_trial(trials, variant == 0 ? 64 : 62, -10.0 + 30.0 * real'(step) / 39.0);
        trials++;
      end
    rpx_summary("rp_reset_long", trials);
  endtask

  // A short core reset starts start_ns after rp_req rises for a read or a
  // write of SCRATCH and spans length rising clk edges. The requester
  // follows section 6 and raises the next request, a read of SCRATCH, at
  // once. A later read shows what SCRATCH holds.
  task automatic rpx_short_trial(input int trial, input bit write, input int length, input real start_ns, input real rise_frac);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] next_data;
    logic [31:0] later;
    bit          done;
    int          errors_before;
    string       held;

    errors_before = errors;
    old_value = random.word() | 32'h0000_0001;
    value        = (random.word() | 32'h0000_0100) ^ old_value;
    if (value == '0)
      value = 32'h0000_0200;
    rp_access(1'b1, RP_SCRATCH, old_value, 1'b0, data, done);
    rpx_inject(1'b0, start_ns, length, rise_frac);
    rp_access(write, RP_SCRATCH, write ? value : '0, 1'b0, data, done);
    rp_access(1'b0, RP_SCRATCH, '0, 1'b0, next_data, done);
    wait (rpx_injected);
    held = rpx_held_text();
    wait_core_open();
    cycles(8);
    rp_access(1'b0, RP_SCRATCH, '0, 1'b0, later, done);
    if (errors != errors_before)
      note($sformatf("short reset trial %0d: %s of SCRATCH (%08h before), %0d clk edges from %0.1f ns after rp_req rose, held: %s, %s returns %08h, next read %08h, later read %08h: %0d failures",
                     trial, write ? "write" : "read", old_value, length, start_ns, held, write ? "write" : "read",
                     data, next_data, later, errors - errors_before));
  endtask

  task automatic test_rp_reset_short();
    int  trials;
    real step_ns;
    step_ns = 1.7;
    void'($value$plusargs("rpx_step=%f", step_ns));
    run_limit = 2_000_000;
    start_up();
    rpx_begin();
    trials = 0;
    for (int write = 0; write < 2; write++)
      for (int length = 4; length <= 13; length++)
        for (real start = 0.0; start < 105.0; start += step_ns) begin
          rpx_short_trial(trials, write[0], length, start, 0.15 + 0.1 * real'(trials % 8));
          trials++;
        end
    rpx_summary("rp_reset_short", trials);
  endtask

  // A read of OPS in traffic is acknowledged on the core side. rst_n falls
  // delay_ns after the reg_clk synchronizer's first stage takes that
  // acknowledge, and stays low for length clk cycles.
  task automatic rpx_rdata_trial(input int trial, input int offset_ps, input real delay_ns, input int length);
    logic [31:0] data;
    bit          done;
    int          errors_before;
    string       held;
    errors_before = errors;
    rpx_reg_offset(offset_ps);
    cycles(100);
    rpx_inject(1'b1, delay_ns, length, 0.0);
    rp_access(1'b0, RP_OPS, '0, 1'b0, data, done);
    wait (rpx_injected);
    held = rpx_held_text();
    wait_core_open();
    wait_initial_credits(60);
    if (errors != errors_before)
      note($sformatf("read data trial %0d: reg_clk edges %0d ps after clk edges, rst_n low %0.1f ns after the first stage took the acknowledge for %0d cycles, held: %s, OPS read returns %0d: %0d failures",
                     trial, offset_ps, delay_ns, length, held, data, errors - errors_before));
  endtask

  task automatic test_rp_reset_rdata();
    int  trials;
    real delays [2];
    delays = '{0.4, 2.3};
    run_limit = 400_000;
    start_up();
    warm_up(0, 8);
    scheduler.warp_mask       = 24'h0000FF;
    scheduler.partial_percent = 20;
    scheduler.enabled         = 1'b1;
    stall_percent = 5;
    stall_min     = 1;
    stall_max     = 4;
    rpx_begin();
    trials = 0;
    for (int offset = 76; offset < 1250; offset += 100)
      foreach (delays[d])
        for (int length = 7; length <= 13; length++) begin
          rpx_rdata_trial(trials, offset, delays[d], length);
          trials++;
        end
    rpx_reg_offset(175);
    drain(3000);
    check_counters();
    rpx_summary("rp_reset_rdata", trials);
  endtask

  // --------------------------------------------------------------------------
  // Run selection and watchdog
  // --------------------------------------------------------------------------

  initial begin : watchdog
    #1;
    repeat (run_limit) @(posedge clk);
    $display("BENCH FAIL: watchdog, run %s still going after %0d cycles", test_name, run_limit);
    $finish;
  end

  initial begin : run
    #0.1;
    note($sformatf("run %s, seed %0d, clk %0.3f ns, %0d collectors", test_name, seed, period_ns, NUM_COLLECTORS));
    case (test_name)
      "workload", "workload_few": test_workload();
      "stalls":      test_stalls();
      "sleep_burst": test_sleep_burst();
      "partial":     test_partial();
      "exit":        test_exit();
      "core_reset":  test_core_reset();
      "full_rate":   test_full_rate();
      "regport":     test_regport();
      "wake_replay": test_wake_replay();
      "credit":      test_credit();
      "wb_hazard":   test_wb_hazard();
      "cases":       test_cases();
      "rp_reset_long":  test_rp_reset_long();
      "rp_reset_short": test_rp_reset_short();
      "rp_reset_rdata": test_rp_reset_rdata();
      default: begin
        $display("BENCH FAIL: unknown run %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
