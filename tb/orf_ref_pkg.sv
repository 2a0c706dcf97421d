// ============================================================================
// orf_ref_pkg.sv  Transaction-level reference model of the register file
// ============================================================================

package orf_ref_pkg;

  import orf_pkg::*;

  localparam int ADDRESSES     = WARPS * REGS;
  localparam int OPD_BITS      = SOURCES * LANES * 32;
  localparam int RESULT_BITS   = LANES * 32;
  localparam int HINT_DELAY_MAX = WAKE_CYCLES + 2 * BANKS;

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
    bit          exit_op;
    int          id;
    int          destination;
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
      reserved = '0;
      accept_cycle = 0;
      not_before = 0;
      for (int s = 0; s < SOURCES; s++) begin
        source[s] = 0;
        source_valid[s] = 0;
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

    function string describe();
      string text;
      text = $sformatf("id %0d warp %0d reads", id, warp);
      for (int s = 0; s < SOURCES; s++)
        text = source_valid[s] ? $sformatf("%s r%0d", text, source[s]) : $sformatf("%s -", text);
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
