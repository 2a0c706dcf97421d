// ============================================================================
// orf_ref_pkg.sv  Transaction-level reference model of the register file
// ============================================================================

package orf_ref_pkg;

  import orf_pkg::*;

  localparam int ADDRESSES     = WARPS * REGS;
  localparam int OPD_BITS      = SOURCES * LANES * 32;
  localparam int RESULT_BITS   = LANES * 32;
  localparam int HINT_DELAY_MAX = WAKE_CYCLES + 2 * BANKS;

  // RELEASES of the final revision, 0 in the base
  localparam logic [7:0]  RELEASES_ADDRESS = 8'h07;

  typedef logic [31:0]      word_t;
  typedef logic [LANES-1:0] lanes_t;

  function automatic int address(input int warp, input int number);
    return warp * REGS + number;
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random source
  // --------------------------------------------------------------------------

  // The bench draws from its own generator so that a seed gives the same
  // stimulus in every simulator and from every start state.
  class orf_random;
    local longint unsigned state;

    function new(input longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function word_t word();
      longint unsigned value;
      value = next();
      return value[63:32];
    endfunction

    function int below(input int limit);
      longint unsigned value;
      value = next() >> 33;
      return int'(value % longint'(limit));
    endfunction

    function int between(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [RESULT_BITS-1:0] lanes_data();
      logic [RESULT_BITS-1:0] data;
      for (int lane = 0; lane < LANES; lane++)
        data[32*lane +: 32] = word();
      return data;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Register contents by lane
  // --------------------------------------------------------------------------

  class orf_register_file;
    word_t  value [ADDRESSES][LANES];
    lanes_t known [ADDRESSES];
    int     writes;

    function new();
      forget_all();
      writes = 0;
    endfunction

    // core reset keeps the arrays but their contents are undefined
    function void forget_all();
      for (int a = 0; a < ADDRESSES; a++)
        known[a] = '0;
    endfunction

    // a new occupant of the slot sees undefined registers until it writes them
    function void release_warp(input int warp);
      for (int number = 0; number < REGS; number++)
        known[address(warp, number)] = '0;
    endfunction

    function void apply(input int warp, input int number, input lanes_t lanes,
                        input logic [RESULT_BITS-1:0] data);
      int a;
      a = address(warp, number);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane]) begin
          value[a][lane] = data[32*lane +: 32];
          known[a][lane] = 1'b1;
        end
      end
      writes++;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // One operation and its expected operand set
  // --------------------------------------------------------------------------

  class orf_operation;
    int          warp;
    int          source [SOURCES];
    bit          source_valid [SOURCES];
    bit          last_use [SOURCES];
    bit          exit_op;
    int          id;
    int          destination;
    bit          staged;
    int          result_delay;
    logic [20:0] reserved;

    word_t       expected [SOURCES][LANES];
    lanes_t      known [SOURCES];
    word_t       later [SOURCES][LANES];
    lanes_t      later_valid [SOURCES];

    longint      accept_cycle;
    longint      not_before;

    function new();
      warp = 0;
      exit_op = 0;
      id = 0;
      destination = -1;
      staged = 0;
      result_delay = -1;
      reserved = '0;
      accept_cycle = 0;
      not_before = 0;
      for (int s = 0; s < SOURCES; s++) begin
        source[s] = 0;
        source_valid[s] = 0;
        last_use[s] = 0;
        known[s] = '0;
        later_valid[s] = '0;
      end
    endfunction

    function logic [63:0] encode();
      logic [63:0] word;
      word = '0;
      word[OP_WARP_LSB +: WARP_W] = warp[WARP_W-1:0];
      word[OP_SRC0_LSB +: REG_W] = source[0][REG_W-1:0];
      word[OP_SRC0_LSB + REG_W] = source_valid[0];
      word[OP_SRC1_LSB +: REG_W] = source[1][REG_W-1:0];
      word[OP_SRC1_LSB + REG_W] = source_valid[1];
      word[OP_SRC2_LSB +: REG_W] = source[2][REG_W-1:0];
      word[OP_SRC2_LSB + REG_W] = source_valid[2];
      for (int s = 0; s < SOURCES; s++)
        word[OP_LAST_LSB + s] = last_use[s];
      word[OP_EXIT_BIT] = exit_op;
      word[OP_ID_LSB +: ID_W] = id[ID_W-1:0];
      word[63:43] = reserved;
      return word;
    endfunction

    function bit reads(input int a);
      for (int s = 0; s < SOURCES; s++)
        if (source_valid[s] && address(warp, source[s]) == a)
          return 1;
      return 0;
    endfunction

    // A valid source is released when any valid source naming the same
    // register carries the last-use bit.
    function bit marked(input int s);
      if (!source_valid[s])
        return 0;
      for (int t = 0; t < SOURCES; t++)
        if (source_valid[t] && last_use[t] && source[t] == source[s])
          return 1;
      return 0;
    endfunction

    // lowest source of each released register, as the release lanes count it
    function bit release_lane(input int s);
      if (!marked(s))
        return 0;
      for (int t = 0; t < s; t++)
        if (source_valid[t] && source[t] == source[s])
          return 0;
      return 1;
    endfunction

    function int releases();
      int count;
      count = 0;
      for (int s = 0; s < SOURCES; s++)
        count += release_lane(s);
      return count;
    endfunction

    function string describe();
      string text;
      text = $sformatf("id %0d warp %0d reads", id, warp);
      for (int s = 0; s < SOURCES; s++) begin
        if (!source_valid[s])
          text = $sformatf("%s -", text);
        else if (last_use[s])
          text = $sformatf("%s r%0d (last)", text, source[s]);
        else
          text = $sformatf("%s r%0d", text, source[s]);
      end
      if (exit_op)
        text = $sformatf("%s, exit", text);
      return text;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Expected operand sets in acceptance order
  // --------------------------------------------------------------------------

  class orf_scoreboard;
    orf_operation waiting [$];
    bit           replayed [WARPS];
    longint       accepted;
    longint       delivered;
    longint       hints;
    longint       passes;
    longint       later_matches;
    int           hint_delay_max;
    longint       wake_slack_max;
    int           wake_slack_limit;
    string        message;

    function new();
      accepted = 0;
      delivered = 0;
      hints = 0;
      passes = 0;
      later_matches = 0;
      hint_delay_max = 0;
      wake_slack_max = 0;
      wake_slack_limit = 0;
      clear();
    endfunction

    // operations in flight are lost at a core reset
    function void clear();
      waiting.delete();
      for (int w = 0; w < WARPS; w++)
        replayed[w] = 0;
    endfunction

    function int pending_for(input int warp);
      int count;
      count = 0;
      foreach (waiting[i])
        if (waiting[i].warp == warp)
          count++;
      return count;
    endfunction

    // Snapshot of the registers when the operation is accepted. Results
    // accepted at the same edge are applied by the caller before this.
    function void accept(input orf_operation op, input orf_register_file registers,
                         input longint cycle);
      int a;
      op.accept_cycle = cycle;
      for (int s = 0; s < SOURCES; s++) begin
        op.known[s] = '0;
        op.later_valid[s] = '0;
        if (op.source_valid[s]) begin
          a = address(op.warp, op.source[s]);
          op.known[s] = registers.known[a];
          for (int lane = 0; lane < LANES; lane++)
            op.expected[s][lane] = registers.value[a][lane];
        end
      end
      waiting.push_back(op);
      accepted++;
    endfunction

    // A result accepted after an operation may or may not be seen by it,
    // so such lanes accept the old or the new value, and later writes make
    // them don't care.
    function void result_arrived(input int warp, input int number, input lanes_t lanes,
                                 input logic [RESULT_BITS-1:0] data);
      int a;
      a = address(warp, number);
      foreach (waiting[i]) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (waiting[i].source_valid[s] && address(waiting[i].warp, waiting[i].source[s]) == a) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (lanes[lane]) begin
                if (waiting[i].later_valid[s][lane])
                  waiting[i].known[s][lane] = 1'b0;
                waiting[i].later[s][lane] = data[32*lane +: 32];
                waiting[i].later_valid[s][lane] = 1'b1;
              end
            end
          end
        end
      end
    endfunction

    // Returns the delivered operation, or null if none matches. Every error
    // sets message.
    function orf_operation deliver(input int warp, input int id,
                                   input logic [OPD_BITS-1:0] data, input longint cycle);
      int           index;
      int           errors;
      orf_operation op;
      word_t        got;
      message = "";
      if (warp >= WARPS) begin
        message = $sformatf("operand set with warp %0d, beyond the %0d warps", warp, WARPS);
        return null;
      end
      index = -1;
      foreach (waiting[i]) begin
        if (index < 0 && waiting[i].id == id)
          index = i;
      end
      if (index < 0) begin
        message = $sformatf("operand set id %0d warp %0d matches no waiting operation (duplicate or invented)", id, warp);
        return null;
      end
      op = waiting[index];
      if (op.warp != warp) begin
        message = $sformatf("operand set id %0d carries warp %0d, operation has warp %0d", id, warp, op.warp);
        return null;
      end

      // Operations leave in acceptance order, except that one sent to the
      // replay queue may be passed by younger operations of other warps.
      for (int i = 0; i < index; i++) begin
        if (waiting[i].warp == warp) begin
          message = $sformatf("operand set %s overtook older %s of the same warp", op.describe(), waiting[i].describe());
          return null;
        end
        if (!replayed[waiting[i].warp]) begin
          message = $sformatf("operand set %s passed older %s, whose warp had no replay hint", op.describe(), waiting[i].describe());
          return null;
        end
      end
      if (index > 0)
        passes++;
      if (op.not_before > 0 && cycle - op.not_before > wake_slack_max)
        wake_slack_max = cycle - op.not_before;
      if (op.not_before > 0 && wake_slack_limit > 0 && cycle - op.not_before > wake_slack_limit) begin
        message = $sformatf("operand set %s delivered %0d cycles after its warp's hinted wake, limit %0d", op.describe(), cycle - op.not_before, wake_slack_limit);
        return null;
      end
      if (cycle < op.not_before) begin
        message = $sformatf("operand set %s delivered at cycle %0d, before its warp's hinted wake at %0d", op.describe(), cycle, op.not_before);
        return null;
      end

      // data, lane by lane
      errors = 0;
      for (int s = 0; s < SOURCES; s++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          got = data[512*s + 32*lane +: 32];
          if (!op.source_valid[s]) begin
            if (got != '0) begin
              if (errors == 0)
                message = $sformatf("operand set %s: source %0d is not valid but lane %0d is %08h", op.describe(), s, lane, got);
              errors++;
            end
          end
          else if (op.known[s][lane] && got != op.expected[s][lane]) begin
            if (op.later_valid[s][lane] && got == op.later[s][lane]) begin
              later_matches++;
            end
            else begin
              if (errors == 0)
                message = $sformatf("operand set %s: source %0d (r%0d) lane %0d is %08h, expected %08h", op.describe(), s, op.source[s], lane, got, op.expected[s][lane]);
              errors++;
            end
          end
        end
      end
      if (errors > 1)
        message = $sformatf("%s (%0d lanes wrong)", message, errors);

      waiting.delete(index);
      delivered++;
      if (pending_for(warp) == 0)
        replayed[warp] = 0;
      return op;
    endfunction

    // The youngest operation of the warp accepted so far is the replayed one
    // or behind it, so it cannot leave before the hinted bank is ready.
    function bit hint(input int warp, input int delay, input longint cycle);
      int youngest;
      message = "";
      hints++;
      if (delay > hint_delay_max)
        hint_delay_max = delay;
      if (warp >= WARPS) begin
        message = $sformatf("replay hint for warp %0d, beyond the %0d warps", warp, WARPS);
        return 0;
      end
      youngest = -1;
      foreach (waiting[i])
        if (waiting[i].warp == warp)
          youngest = i;
      if (youngest < 0) begin
        message = $sformatf("replay hint for warp %0d, which has no operation waiting", warp);
        return 0;
      end
      if (delay > HINT_DELAY_MAX) begin
        message = $sformatf("replay hint for warp %0d with delay %0d, more than the %0d cycles of a full wake sequence", warp, delay, HINT_DELAY_MAX);
        return 0;
      end

      // A bank that is not awake cannot be granted in the cycle of the push,
      // so a zero delay means the operation only follows its warp's entry.
      if (delay == 0 && !replayed[warp]) begin
        message = $sformatf("replay hint for warp %0d with delay 0, but the warp has no operation in the replay queue", warp);
        return 0;
      end
      replayed[warp] = 1;
      if (waiting[youngest].not_before < cycle + delay)
        waiting[youngest].not_before = cycle + delay;
      return 1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Bank power states and wake count
  // --------------------------------------------------------------------------

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Write-backs do not show at the ports. Once every result has returned
  // its credit, they are all done within this many cycles: eight dirty
  // entries and a full wake sequence.
  localparam int WB_SETTLE = CACHE_ENTRIES + WAKE_CYCLES + 2 * BANKS + 4;

  // A wake starts at most this many cycles after its demand is seen
  localparam int WAKE_START_MAX = 2 * BANKS + 2;

  typedef enum {BANK_ASLEEP, BANK_BUSY, BANK_SETTLED} bank_phase_t;

  // The scheduler's awake flag of each bank index, as far as the ports
  // tell it. Times are clk edges of the bench. A demand accepted at edge t
  // is seen by the scheduler at t + 3, or t + 4 for an intake slot refilled
  // late. While demand may be open the flag is not known. Once every demand
  // is served, the sleep edge lies in a window that follows from the last
  // access, the idle count reference, live registers and CTRL.
  class orf_bank_model;

    bit     enable_old, enable_new;
    int     limit_old, limit_new;
    longint ctrl_lo, ctrl_hi;

    bank_phase_t phase [BANKS];
    int          busy [BANKS];
    int          results_open [BANKS];
    longint      asleep_since [BANKS];
    longint      quiet_from [BANKS];
    longint      demand_end_lo [BANKS];
    longint      demand_end_hi [BANKS];
    longint      idle_floor [BANKS];
    longint      sleep_lo [BANKS];
    longint      sleep_hi [BANKS];

    // live registers, and the window in which the scheduler sees a change
    bit          live [ADDRESSES];
    bit          written [ADDRESSES];
    int          live_count [BANKS];
    bit          live_old [BANKS];
    longint      live_lo [BANKS];
    longint      live_hi [BANKS];
    int          exits_open [BANKS];
    int          uncredited [BANKS];
    int          credit_order [$];
    longint      exit_last [BANKS];
    bit          exit_banks [WARPS][BANKS];

    // spans of edges over which the flag is known, for STATUS
    longint      span_lo [BANKS][$];
    longint      span_hi [BANKS][$];
    bit          span_awake [BANKS][$];

    // wakes since the core reset, by the edge their demand is seen
    longint      wake_edge [$];
    bit          wake_sure [$];

    bit          known;
    bit          in_reset;
    int          status_judged;
    int          wakes_judged;
    int          wakes_low;
    int          wakes_high;
    string       message;

    function new();
      known    = 0;
      in_reset = 0;
      status_judged = 0;
      wakes_judged  = 0;
      for (int b = 0; b < BANKS; b++) begin
        phase[b] = BANK_BUSY;
        busy[b]  = 0;
        results_open[b] = 0;
      end
    endfunction

    // First edge that sees rst_n low. The awake flags clear three edges
    // later, so the fourth edge on is the first without a bank clock.
    function void core_reset(input longint edge_now);
      if (in_reset)
        return;
      known      = 1;
      in_reset   = 1;
      enable_old = CTRL_RESET[0];
      enable_new = CTRL_RESET[0];
      limit_old  = int'(CTRL_RESET[15:8]);
      limit_new  = int'(CTRL_RESET[15:8]);
      ctrl_lo    = 0;
      ctrl_hi    = 0;
      wake_edge.delete();
      wake_sure.delete();
      credit_order.delete();
      for (int a = 0; a < ADDRESSES; a++) begin
        live[a]    = 0;
        written[a] = 0;
      end
      foreach (exit_banks[w, b])
        exit_banks[w][b] = 0;
      for (int b = 0; b < BANKS; b++) begin
        phase[b]         = BANK_ASLEEP;
        asleep_since[b]  = edge_now + 3;
        quiet_from[b]    = edge_now + 4;
        busy[b]          = 0;
        results_open[b]  = 0;
        live_count[b]    = 0;
        live_old[b]      = 0;
        live_lo[b]       = 0;
        live_hi[b]       = 0;
        exits_open[b]    = 0;
        exit_last[b]     = 0;
        uncredited[b]    = 0;
        span_lo[b].delete();
        span_hi[b].delete();
        span_awake[b].delete();
      end
    endfunction

    function void core_release();
      in_reset = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Sleep edge
    // ------------------------------------------------------------------------

    // First edge at which the scheduler may sleep the bank: its demand ends
    // at demand_end, and its idle count after edge e is e - idle_start.
    function longint sleep_edge(input int b, input longint demand_end, input longint idle_start,
                                input longint ctrl_at, input longint live_at);
      longint candidates [$];
      longint e;
      bit     enable;
      int     limit;
      bit     is_live;
      candidates = '{demand_end + 1, idle_start + 1 + limit_old, idle_start + 1 + limit_new};
      if (ctrl_at < NEVER)
        candidates.push_back(ctrl_at);
      if (live_at < NEVER)
        candidates.push_back(live_at);
      candidates.sort();
      foreach (candidates[i]) begin
        e       = candidates[i];
        enable  = e >= ctrl_at ? enable_new : enable_old;
        limit   = e >= ctrl_at ? limit_new : limit_old;
        is_live = e >= live_at ? live_count[b] != 0 : live_old[b];
        if (e > demand_end && enable && (!is_live || e > idle_start + limit))
          return e;
      end
      return NEVER;
    endfunction

    // The earliest case takes the idle count from its floor, the latest
    // from the last possible access.
    function void settle(input int b);
      longint ctrls [2];
      longint lives [2];
      longint e;
      ctrls = '{ctrl_lo, ctrl_hi};
      lives = '{live_lo[b], live_hi[b]};
      sleep_lo[b] = NEVER;
      sleep_hi[b] = 0;
      foreach (ctrls[j])
        foreach (lives[k]) begin
          e = sleep_edge(b, demand_end_lo[b], idle_floor[b], ctrls[j], lives[k]);
          if (e < sleep_lo[b])
            sleep_lo[b] = e;
          e = sleep_edge(b, demand_end_hi[b], demand_end_hi[b], ctrls[j], lives[k]);
          if (e > sleep_hi[b])
            sleep_hi[b] = e;
        end
    endfunction

    function void resettle();
      for (int b = 0; b < BANKS; b++)
        if (phase[b] == BANK_SETTLED)
          settle(b);
    endfunction

    // A settled bank whose latest sleep edge has passed is asleep
    function void advance(input int b, input longint edge_now);
      if (phase[b] == BANK_SETTLED && sleep_hi[b] <= edge_now) begin
        add_span(b, demand_end_hi[b] - 1, sleep_lo[b] - 1, 1);
        phase[b]        = BANK_ASLEEP;
        asleep_since[b] = sleep_hi[b];
        quiet_from[b]   = sleep_hi[b] + 3;
      end
    endfunction

    function void add_span(input int b, input longint lo, input longint hi, input bit awake);
      if (lo > hi)
        return;
      span_lo[b].push_back(lo);
      span_hi[b].push_back(hi);
      span_awake[b].push_back(awake);
      if (span_lo[b].size() > 16) begin
        void'(span_lo[b].pop_front());
        void'(span_hi[b].pop_front());
        void'(span_awake[b].pop_front());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Demand and service
    // ------------------------------------------------------------------------

    // A sleep decided at an edge that already sees the demand does not
    // happen, so a wake is sure only for a sleep before the first edge the
    // demand may be seen at.
    function void demand(input int b, input longint accepted);
      longint seen_lo;
      longint seen_hi;
      if (!known)
        return;
      seen_lo = accepted + 3;
      seen_hi = accepted + 4;
      advance(b, seen_lo - 1);
      case (phase[b])
        BANK_ASLEEP: begin
          add_span(b, asleep_since[b], seen_lo + 2, 0);
          wake_edge.push_back(seen_lo);
          wake_sure.push_back(1);
          idle_floor[b]    = seen_lo + 3;
          demand_end_lo[b] = seen_lo + WAKE_CYCLES;
          demand_end_hi[b] = seen_lo;
        end
        BANK_SETTLED: begin
          if (seen_hi <= sleep_lo[b]) begin
            add_span(b, demand_end_hi[b] - 1, seen_hi - 1, 1);
          end
          else begin
            add_span(b, demand_end_hi[b] - 1, sleep_lo[b] - 1, 1);
            wake_edge.push_back(seen_lo);
            wake_sure.push_back(0);
          end
        end
        default: begin
          // every earlier demand may be served and the bank asleep again,
          // but not before each result has moved into the cache
          if (uncredited[b] == 0 && seen_hi > demand_end_lo[b] + 1) begin
            wake_edge.push_back(seen_lo);
            wake_sure.push_back(0);
          end
        end
      endcase
      phase[b]      = BANK_BUSY;
      quiet_from[b] = NEVER;
      busy[b]++;
      if (seen_lo > demand_end_lo[b])
        demand_end_lo[b] = seen_lo;
    endfunction

    // The last access for a demand lies between earliest and latest
    function void served(input int b, input longint earliest, input longint latest);
      if (!known || busy[b] == 0)
        return;
      busy[b]--;
      if (earliest > demand_end_lo[b])
        demand_end_lo[b] = earliest;
      if (latest > demand_end_hi[b])
        demand_end_hi[b] = latest;
      if (busy[b] == 0 && results_open[b] == 0) begin
        phase[b] = BANK_SETTLED;
        settle(b);
      end
    endfunction

    function void op_banks(input orf_operation op, output bit named [BANKS], output bit read [BANKS]);
      int a;
      foreach (named[b]) begin
        named[b] = 0;
        read[b]  = 0;
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (op.source_valid[s]) begin
          a = address(op.warp, op.source[s]);
          named[a % BANKS] = 1;
          if (!written[a])
            read[a % BANKS] = 1;
        end
      end
    endfunction

    function void op_accepted(input orf_operation op, input longint accepted);
      bit named [BANKS];
      bit read [BANKS];
      op_banks(op, named, read);
      foreach (named[b])
        if (named[b])
          demand(b, accepted);
    endfunction

    // Reads are granted three edges after acceptance at the earliest and
    // five edges before delivery at the latest. A register with no result
    // since the core reset cannot be in the cache, so its read surely
    // reaches the bank and restarts the idle count.
    function void op_delivered(input orf_operation op, input longint delivered);
      bit named [BANKS];
      bit read [BANKS];
      op_banks(op, named, read);
      foreach (named[b]) begin
        if (read[b] && op.accept_cycle + 3 > idle_floor[b])
          idle_floor[b] = op.accept_cycle + 3;
        if (named[b])
          served(b, op.accept_cycle + 3, delivered - 4);
      end
    endfunction

    // A result makes its register live four edges after acceptance, and its
    // write-back comes a cycle after its move into the cache at the
    // earliest. It stays open until every result has returned its credit.
    function void result_accepted(input int warp, input int number, input longint accepted);
      int a;
      int b;
      if (!known)
        return;
      a = address(warp, number);
      b = a % BANKS;
      demand(b, accepted);
      results_open[b]++;
      uncredited[b]++;
      credit_order.push_back(b);
      written[a] = 1;
      if (accepted + 4 > idle_floor[b])
        idle_floor[b] = accepted + 4;
      if (!live[a]) begin
        live[a] = 1;
        if (live_count[b] == 0) begin
          live_old[b] = 0;
          live_lo[b]  = accepted + 4;
          live_hi[b]  = accepted + 4;
        end
        live_count[b]++;
      end
    endfunction

    // Results return their credits in order. A credit on the pin at an edge
    // was returned at the move two edges before, and the write-back of that
    // result comes after the move.
    function void credit_returned(input longint edge_now);
      int b;
      if (!known || credit_order.size() == 0)
        return;
      b = credit_order.pop_front();
      uncredited[b]--;
      if (edge_now - 1 > demand_end_lo[b])
        demand_end_lo[b] = edge_now - 1;
    endfunction

    function void results_settled(input longint now);
      for (int b = 0; b < BANKS; b++) begin
        if (results_open[b] != 0) begin
          busy[b]        -= results_open[b];
          results_open[b] = 0;
          if (now + WB_SETTLE > demand_end_hi[b])
            demand_end_hi[b] = now + WB_SETTLE;
          if (busy[b] == 0) begin
            phase[b] = BANK_SETTLED;
            settle(b);
          end
        end
      end
    endfunction

    // An exit clears its warp's live bits five edges after its allocation,
    // and is allocated three edges after acceptance at the earliest and
    // five before delivery at the latest. Exits of several warps may clear
    // one bank's last live registers, in any allocation order.
    function void exit_accepted(input int warp, input longint accepted);
      int b;
      if (!known)
        return;
      for (int k = 0; k < BANKS; k++)
        exit_banks[warp][k] = 0;
      for (int number = 0; number < REGS; number++) begin
        if (live[address(warp, number)]) begin
          live[address(warp, number)] = 0;
          b = address(warp, number) % BANKS;
          if (!exit_banks[warp][b])
            exits_open[b]++;
          exit_banks[warp][b] = 1;
          live_count[b]--;
          if (live_count[b] == 0) begin
            live_old[b] = 1;
            live_lo[b]  = accepted + 8;
            live_hi[b]  = NEVER;
          end
        end
      end
      resettle();
    endfunction

    function void exit_delivered(input int warp, input longint delivered);
      if (!known)
        return;
      for (int b = 0; b < BANKS; b++) begin
        if (exit_banks[warp][b]) begin
          exit_banks[warp][b] = 0;
          exits_open[b]--;
          if (delivered > exit_last[b])
            exit_last[b] = delivered;
          if (exits_open[b] == 0 && live_hi[b] == NEVER)
            live_hi[b] = exit_last[b];
        end
      end
      resettle();
    endfunction

    // CTRL applies to decisions from the second edge after the core
    // performs the write, which lies between request and acknowledge.
    function void ctrl_begin(input logic [31:0] value, input longint requested);
      if (!known)
        return;
      for (int b = 0; b < BANKS; b++)
        advance(b, requested);
      enable_old = enable_new;
      limit_old  = limit_new;
      enable_new = value[0];
      limit_new  = int'(value[15:8]);
      ctrl_lo    = requested + 3;
      ctrl_hi    = NEVER;
      resettle();
    endfunction

    function void ctrl_end(input longint acknowledged);
      if (!known)
        return;
      ctrl_hi = acknowledged + 2;
      resettle();
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    // No gated clock edge and no macro enable may reach the bank at the edge
    function bit macro_quiet(input int b, input longint edge_now);
      if (!known)
        return 0;
      advance(b, edge_now - 3);
      return phase[b] == BANK_ASLEEP && edge_now >= quiet_from[b];
    endfunction

    // Awake flag over the edges lo to hi: 1, 0, or -1 where not known
    function int awake_over(input int b, input longint lo, input longint hi);
      if (!known || lo < 0)
        return -1;
      advance(b, hi);
      foreach (span_lo[b][i])
        if (span_lo[b][i] <= lo && hi <= span_hi[b][i])
          return span_awake[b][i];
      if (phase[b] == BANK_ASLEEP && asleep_since[b] <= lo)
        return 0;
      if (phase[b] == BANK_SETTLED && demand_end_hi[b] - 1 <= lo && hi < sleep_lo[b])
        return 1;
      return -1;
    endfunction

    // STATUS performed by the core at an edge from first to last shows the
    // flags of three edges earlier
    function bit check_status(input logic [5:0] awake, input longint first, input longint last);
      int expected;
      message = "";
      for (int b = 0; b < BANKS; b++) begin
        expected = awake_over(b, first - 3, last - 3);
        if (expected >= 0)
          status_judged++;
        if (expected >= 0 && awake[b] !== expected[0]) begin
          message = $sformatf("STATUS awake %06b, but the model has bank %0d %s from edge %0d to %0d",
                              awake, b, expected == 1 ? "awake" : "asleep", first - 3, last - 3);
          return 0;
        end
      end
      return 1;
    endfunction

    // A wake counts in WAKES two edges after it starts, and a read
    // performed at an edge shows the count of the edge before.
    function bit check_wakes(input logic [31:0] wakes, input longint first, input longint last);
      int low;
      int high;
      message = "";
      if (!known)
        return 1;
      low  = 0;
      high = 0;
      foreach (wake_edge[i]) begin
        if (wake_sure[i] && wake_edge[i] + WAKE_START_MAX + 3 <= first)
          low++;
        if (wake_edge[i] + 3 <= last)
          high++;
      end
      wakes_low  = low;
      wakes_high = high;
      if (low == high)
        wakes_judged++;
      if (longint'(wakes) < low || longint'(wakes) > high)
        message = $sformatf("WAKES reads %0d, the model counts %0d to %0d bank wakes", wakes, low, high);
      return message == "";
    endfunction

    // Wakes of demand seen from the given entry of the wake list on
    function void wakes_since(input int first, output int sure, output int possible);
      sure     = 0;
      possible = 0;
      for (int i = first; i < wake_edge.size(); i++) begin
        sure     += wake_sure[i];
        possible += !wake_sure[i];
      end
    endfunction

    function int wakes_open();
      int count;
      count = 0;
      foreach (wake_sure[i])
        count += !wake_sure[i];
      return count;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Register port register file
  // --------------------------------------------------------------------------

  class orf_regport_model;
    localparam logic [31:0] CTRL_FIELDS   = 32'h0000_FF01;
    localparam logic [31:0] STATUS_FIELDS = 32'h0000_013F;

    logic [31:0] ctrl;
    logic [31:0] scratch;
    string       message;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      ctrl = CTRL_RESET;
      scratch = '0;
    endfunction

    function bit sleep_enable();
      return ctrl[0];
    endfunction

    function int idle_limit();
      return int'(ctrl[15:8]);
    endfunction

    function void write(input logic [7:0] word_address, input logic [31:0] data);
      case (word_address)
        RP_CTRL:    ctrl = data;
        RP_SCRATCH: scratch = data;
        default:    ;
      endcase
    endfunction

    // Bits of CTRL outside its two fields may read back as written or as 0.
    // The caller judges STATUS and the counters against the traffic, so only
    // unused bits are checked here.
    function bit check_read(input logic [7:0] word_address, input logic [31:0] data);
      message = "";
      case (word_address)
        RP_ID: begin
          if (data != ORF_ID)
            message = $sformatf("ID reads %08h, expected %08h", data, ORF_ID);
        end
        RP_CTRL: begin
          if ((data & CTRL_FIELDS) != (ctrl & CTRL_FIELDS))
            message = $sformatf("CTRL reads %08h, expected %08h", data, ctrl);
          else if ((data & ~CTRL_FIELDS) != '0 && (data & ~CTRL_FIELDS) != (ctrl & ~CTRL_FIELDS))
            message = $sformatf("CTRL reads %08h, unused bits neither 0 nor as written (%08h)", data, ctrl);
        end
        RP_STATUS: begin
          if ((data & ~STATUS_FIELDS) != '0)
            message = $sformatf("STATUS reads %08h, unused bits set", data);
        end
        RP_OPS, RP_REPLAYS, RP_WAKES: ;
        RP_SCRATCH: begin
          if (data != scratch)
            message = $sformatf("SCRATCH reads %08h, expected %08h", data, scratch);
        end
        default: begin
          if (data != '0)
            message = $sformatf("unlisted address %02h reads %08h, expected 0", word_address, data);
        end
      endcase
      return message == "";
    endfunction
  endclass

endpackage
