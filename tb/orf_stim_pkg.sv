// ============================================================================
// orf_stim_pkg.sv  Warp scheduler and result sender of the testbench
// ============================================================================

package orf_stim_pkg;

  import orf_pkg::*;
  import orf_ref_pkg::*;

  typedef class orf_warp_scheduler;

  // --------------------------------------------------------------------------
  // One result on its way to res_
  // --------------------------------------------------------------------------

  class orf_result;
    int                     warp;
    int                     number;
    lanes_t                 lanes;
    logic [RESULT_BITS-1:0] data;
    logic [13:0]            reserved;
    longint                 due;

    function logic [39:0] tag();
      logic [39:0] word;
      word = '0;
      word[TAG_WARP_LSB +: WARP_W] = warp[WARP_W-1:0];
      word[TAG_REG_LSB +: REG_W] = number[REG_W-1:0];
      word[TAG_LANES_LSB +: LANES] = lanes;
      word[39:26] = reserved;
      return word;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Result sender
  // --------------------------------------------------------------------------

  class orf_result_sender;
    int        credits;
    orf_result scheduled [$];
    orf_result directed [$];
    int        send_percent;

    // holds back a result to a register whose releasing operation has not
    // yet been delivered
    orf_warp_scheduler owner;

    function new();
      send_percent = 100;
      clear();
    endfunction

    function void clear();
      credits = 0;
      scheduled.delete();
      directed.delete();
    endfunction

    function int queued();
      return scheduled.size() + directed.size();
    endfunction

    // results ready to leave but held back for want of credits
    function int waiting_results(input longint cycle);
      int count;
      count = 0;
      foreach (scheduled[i])
        if (scheduled[i].due <= cycle)
          count++;
      return count;
    endfunction

    function bit held_back(input orf_result result);
      return owner != null && owner.releasing[address(result.warp, result.number)] != 0;
    endfunction

    // Directed results go first and in order, then returned results by due cycle.
    function orf_result pick(input longint cycle, input orf_random random);
      int        best;
      orf_result chosen;
      if (credits == 0)
        return null;
      if (send_percent < 100 && !random.chance(send_percent))
        return null;
      if (directed.size() > 0 && directed[0].due <= cycle && !held_back(directed[0])) begin
        chosen = directed.pop_front();
        credits--;
        return chosen;
      end
      best = -1;
      foreach (scheduled[i])
        if (scheduled[i].due <= cycle && (best < 0 || scheduled[i].due < scheduled[best].due) && !held_back(scheduled[i]))
          best = i;
      if (best < 0)
        return null;
      chosen = scheduled[best];
      scheduled.delete(best);
      credits--;
      return chosen;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Warp scheduler
  // --------------------------------------------------------------------------

  // Never issues a read of a register whose result has not been offered at
  // res_ (a result offered in the same cycle is accepted at the same edge,
  // which the block must honour), and issues a directed exit only once all
  // of that warp's results have been accepted or are offered in the same
  // cycle. Issue stops while held, which the bench sets when too many
  // results wait for credits. A register released on its last use is read
  // again only after a result to it has been accepted.
  class orf_warp_scheduler;
    orf_random      random;
    int             unsent [ADDRESSES];
    bit             released [ADDRESSES];
    int             releasing [ADDRESSES];
    int             owed [WARPS];
    int             offered [WARPS];
    int             open_ops [WARPS];
    bit             retiring [WARPS];
    bit             exiting [WARPS];
    int             exits_issued;
    int             next_id;
    orf_operation   directed [$];

    // traffic knobs
    bit             enabled;
    int             offer_percent;
    logic [WARPS-1:0] warp_mask;
    int             valid_percent;
    int             register_span;
    bit             results_on;
    int             partial_percent;
    int             delay_low;
    int             delay_high;
    int             last_rate;
    int             lookahead;
    orf_operation   staged [$];
    int             staged_count [WARPS];
    longint         marked_reads;
    int             budget;
    bit             held;

    // Fixed programs. Each warp's operations come from its own generator
    // and from the order of its own program alone, so that both revisions
    // take the same operations whatever the block's timing. A register that
    // one of the warp's last program_gap operations writes is not read or
    // written in the program, nor one that a last use released until the
    // program writes it again. An operation then waits for issue while a
    // result that it reads or overwrites is outstanding, or while a register
    // that it reads is released. Results are counted as outstanding from
    // issue, and each result's delay is drawn with its operation.
    bit             programs;
    int             program_gap;
    orf_random      program_random [WARPS];
    int             program_left [WARPS];
    int             program_exit [WARPS];
    int             program_issued [WARPS];
    int             program_writes [WARPS];
    int             program_written [ADDRESSES];
    bit             program_released [ADDRESSES];
    longint unsigned program_sum [WARPS];

    function new(input orf_random source);
      random = source;
      next_id = 0;
      exits_issued = 0;
      enabled = 0;
      offer_percent = 100;
      warp_mask = '1;
      valid_percent = 100;
      register_span = REGS;
      results_on = 1;
      partial_percent = 0;
      delay_low = 8;
      delay_high = 24;
      last_rate = 0;
      lookahead = 0;
      marked_reads = 0;
      budget = -1;
      held = 0;
      program_gap = 6;
      clear();
    endfunction

    function void clear();
      for (int a = 0; a < ADDRESSES; a++) begin
        unsent[a] = 0;
        released[a] = 0;
        releasing[a] = 0;
        program_released[a] = 0;
        program_written[a] = -1_000_000;
      end
      for (int w = 0; w < WARPS; w++) begin
        owed[w] = 0;
        offered[w] = 0;
        open_ops[w] = 0;
        retiring[w] = 0;
        exiting[w] = 0;
        staged_count[w] = 0;
        program_left[w] = -1;
        program_exit[w] = -1;
        program_issued[w] = 0;
        program_writes[w] = 0;
        program_sum[w] = 0;
      end
      programs = 0;
      staged.delete();
      directed.delete();
    endfunction

    function bit writable(input int warp, input int number);
      if (programs) begin
        return program_writes[warp] - program_written[address(warp, number)] > program_gap;
      end
      return unsent[address(warp, number)] == 0;
    endfunction

    function bit readable(input int warp, input int number);
      if (programs)
        return writable(warp, number) && !program_released[address(warp, number)];
      return writable(warp, number) && !released[address(warp, number)];
    endfunction

    // every valid source and the destination free for issue now
    function bit issuable(input orf_operation op);
      if (op == null)
        return 0;
      for (int s = 0; s < SOURCES; s++)
        if (op.source_valid[s] && (unsent[address(op.warp, op.source[s])] != 0 || released[address(op.warp, op.source[s])]))
          return 0;
      return op.destination < 0 || unsent[address(op.warp, op.destination)] == 0;
    endfunction

    // first staged operation of a warp, staged up to the look-ahead unless
    // the warp is retiring
    function orf_operation program_head(input int warp);
      while (!retiring[warp] && staged_count[warp] <= lookahead)
        stage(warp);
      foreach (staged[k])
        if (staged[k].warp == warp)
          return staged[k];
      return null;
    endfunction

    // Programs of count operations for the warps in mask, each from a
    // generator of its own. A warp in exits leaves after its exit_after-th
    // operation, and a new occupant goes on with the rest of the program.
    // With fresh set a program reads only registers that it has written.
    function void start_programs(input longint unsigned seed, input logic [WARPS-1:0] mask, input int count,
                                 input logic [WARPS-1:0] exits, input int exit_after, input bit fresh);
      programs = 1;
      warp_mask = mask;
      for (int w = 0; w < WARPS; w++) begin
        program_random[w] = new(seed * 64'd1000003 + 64'(w));
        program_left[w] = mask[w] ? count : 0;
        program_exit[w] = exits[w] ? exit_after : -1;
        for (int number = 0; number < REGS; number++)
          program_released[address(w, number)] = fresh;
      end
    endfunction

    function bit programs_done();
      for (int w = 0; w < WARPS; w++)
        if (program_left[w] != 0 || retiring[w] || exiting[w])
          return 0;
      return 1;
    endfunction

    // one sum over the warps of each warp's operations in its order
    function longint unsigned program_checksum();
      longint unsigned total;
      total = 0;
      for (int w = 0; w < WARPS; w++)
        total += program_sum[w] * (64'd2 * 64'(w) + 64'd1);
      return total;
    endfunction

    function bit idle();
      for (int w = 0; w < WARPS; w++)
        if (owed[w] != 0 || open_ops[w] != 0)
          return 0;
      return directed.size() == 0;
    endfunction

    // uniform draw among the registers with no result outstanding
    function int draw_readable(input int warp);
      int number;
      repeat (16) begin
        number = random.below(register_span);
        if (readable(warp, number))
          return number;
      end
      return -1;
    endfunction

    // A register freed by its last read is taken first, as a compiler reuses
    // it.
    function int draw_writable(input int warp);
      int number;
      if (last_rate > 0)
        repeat (16) begin
          number = random.below(register_span);
          if (writable(warp, number) && (programs ? program_released[address(warp, number)] : released[address(warp, number)]))
            return number;
        end
      repeat (16) begin
        number = random.below(register_span);
        if (writable(warp, number))
          return number;
      end
      return -1;
    endfunction

    function orf_operation build(input int warp, input bit exit_op);
      orf_operation op;
      int           number;
      orf_random    saved;
      saved = random;
      if (programs)
        random = program_random[warp];
      op = new();
      op.warp = warp;
      op.exit_op = exit_op;
      op.reserved = random.word();
      for (int s = 0; s < SOURCES; s++) begin
        op.source[s] = random.below(REGS);
        op.source_valid[s] = 0;
        if (random.chance(valid_percent)) begin
          number = draw_readable(warp);
          if (number >= 0) begin
            op.source[s] = number;
            op.source_valid[s] = 1;
          end
        end
        if (last_rate > 0)
          op.last_use[s] = random.below(last_rate) == 0;
      end
      op.destination = -1;
      if (results_on && !exit_op)
        op.destination = draw_writable(warp);
      if (programs)
        op.result_delay = random.between(delay_low, delay_high);
      random = saved;
      return op;
    endfunction

    // The warp's operations are built some ahead, so that a destination can
    // be a register that a waiting operation of the warp reads, or the new
    // operation itself. Its newest read then carries the last-use bit, as a
    // compiler reuses a register after the last read of its value. The
    // result is counted as outstanding from here on.
    function void stage(input int warp);
      orf_operation op;
      orf_operation reader;
      int           candidates [$];
      int           number;
      op = build(warp, 0);
      op.staged = !programs;
      if (op.destination >= 0) begin
        for (int s = 0; s < SOURCES; s++)
          if (op.source_valid[s])
            candidates.push_back(op.source[s]);
        foreach (staged[k])
          for (int s = 0; s < SOURCES; s++)
            if (staged[k].warp == warp && staged[k].source_valid[s] && writable(warp, staged[k].source[s]))
              candidates.push_back(staged[k].source[s]);
        if (candidates.size() > 0) begin
          if (programs)
            number = candidates[program_random[warp].below(candidates.size())];
          else
            number = candidates[random.below(candidates.size())];
          op.destination = number;
          reader = op.reads(address(warp, number)) ? op : null;
          for (int k = staged.size() - 1; k >= 0 && reader == null; k--)
            if (staged[k].warp == warp && staged[k].reads(address(warp, number)))
              reader = staged[k];
          for (int s = SOURCES - 1; s >= 0; s--)
            if (reader.source_valid[s] && reader.source[s] == number && !reader.marked(s)) begin
              reader.last_use[s] = 1;
              marked_reads++;
            end
        end
        if (!programs) begin
          unsent[address(warp, op.destination)]++;
          owed[warp]++;
        end
      end
      if (programs) begin
        for (int s = 0; s < SOURCES; s++)
          if (op.release_lane(s))
            program_released[address(warp, op.source[s])] = 1;
        if (op.destination >= 0) begin
          program_released[address(warp, op.destination)] = 0;
          program_written[address(warp, op.destination)] = program_writes[warp];
          program_writes[warp]++;
        end
      end
      staged.push_back(op);
      staged_count[warp]++;
    endfunction

    function orf_operation unstage_first(input int warp);
      orf_operation op;
      foreach (staged[k]) begin
        if (staged[k].warp == warp) begin
          op = staged[k];
          staged.delete(k);
          staged_count[warp]--;
          return op;
        end
      end
      return null;
    endfunction

    function void unstage();
      foreach (staged[k]) begin
        if (staged[k].destination >= 0 && staged[k].staged) begin
          unsent[address(staged[k].warp, staged[k].destination)]--;
          owed[staged[k].warp]--;
        end
        staged_count[staged[k].warp]--;
      end
      staged.delete();
    endfunction

    // bookkeeping of an operation put on op_, generated or directed
    function void issue(input orf_operation op);
      logic [63:0] word;
      if (programs) begin
        word = op.encode();
        word[OP_ID_LSB +: ID_W] = '0;
        word[63:43] = '0;
        program_sum[op.warp] = program_sum[op.warp] * 64'h100_0000_01B3 + {32'(op.destination), 32'(op.result_delay)} + word;
        if (!op.exit_op) begin
          if (program_left[op.warp] > 0)
            program_left[op.warp]--;
          program_issued[op.warp]++;
          if (program_issued[op.warp] == program_exit[op.warp])
            retiring[op.warp] = 1;
        end
      end
      op.id = next_id;
      next_id = (next_id + 1) % (1 << ID_W);
      open_ops[op.warp]++;
      for (int s = 0; s < SOURCES; s++) begin
        if (op.release_lane(s)) begin
          released[address(op.warp, op.source[s])] = 1;
          releasing[address(op.warp, op.source[s])]++;
        end
      end
      if (op.destination >= 0 && !op.staged) begin
        unsent[address(op.warp, op.destination)]++;
        owed[op.warp]++;
      end
      if (op.exit_op) begin
        exiting[op.warp] = 1;
        exits_issued++;
      end
    endfunction

    function orf_operation next();
      orf_operation op;
      int           choices [$];
      int           warp;
      if (!enabled)
        unstage();
      if (directed.size() > 0) begin
        op = directed[0];
        for (int s = 0; s < SOURCES; s++)
          if (op.source_valid[s] && unsent[address(op.warp, op.source[s])] != 0)
            return null;
        if (op.exit_op && owed[op.warp] != offered[op.warp])
          return null;
        void'(directed.pop_front());
        issue(op);
        return op;
      end
      for (int w = 0; w < WARPS; w++) begin
        if (retiring[w] && staged_count[w] > 0) begin
          if (programs) begin
            op = program_head(w);
            if (!issuable(op))
              continue;
          end
          op = unstage_first(w);
          issue(op);
          return op;
        end
        if (retiring[w] && !exiting[w] && owed[w] == 0) begin
          op = build(w, 1);
          issue(op);
          return op;
        end
      end
      if (!enabled || held)
        return null;
      if (budget == 0)
        return null;
      if (offer_percent < 100 && !random.chance(offer_percent))
        return null;
      for (int w = 0; w < WARPS; w++) begin
        if (!warp_mask[w] || retiring[w] || exiting[w] || program_left[w] == 0)
          continue;
        if (programs) begin
          op = program_head(w);
          if (!issuable(op))
            continue;
        end
        choices.push_back(w);
      end
      if (choices.size() == 0)
        return null;
      warp = choices[random.below(choices.size())];
      if (lookahead > 0) begin
        while (staged_count[warp] <= lookahead)
          stage(warp);
        op = unstage_first(warp);
      end
      else begin
        op = build(warp, 0);
      end
      issue(op);
      if (budget > 0)
        budget--;
      return op;
    endfunction

    function void result_offered(input orf_result result);
      unsent[address(result.warp, result.number)]--;
      offered[result.warp]++;
    endfunction

    function void result_accepted(input orf_result result);
      owed[result.warp]--;
      offered[result.warp]--;
      released[address(result.warp, result.number)] = 0;
    endfunction

    // A warp slot takes a new occupant once its exit has left.
    function void delivered(input orf_operation op);
      open_ops[op.warp]--;
      for (int s = 0; s < SOURCES; s++)
        if (op.release_lane(s))
          releasing[address(op.warp, op.source[s])]--;
      if (op.exit_op) begin
        exiting[op.warp] = 0;
        retiring[op.warp] = 0;
      end
    endfunction

    function orf_result make_result(input int warp, input int number, input lanes_t lanes,
                                    input longint due);
      orf_result result;
      result = new();
      result.warp = warp;
      result.number = number;
      result.lanes = lanes;
      result.data = random.lanes_data();
      result.reserved = random.word();
      result.due = due;
      return result;
    endfunction

    function lanes_t draw_lanes();
      lanes_t lanes;
      if (!random.chance(partial_percent))
        return '1;
      case (random.below(4))
        0: lanes = lanes_t'(1) << random.below(LANES);
        1: lanes = lanes_t'(4'hF) << (4 * random.below(SLICES));
        default: lanes = lanes_t'(random.word());
      endcase
      if (lanes == '0)
        lanes = lanes_t'(1) << random.below(LANES);
      return lanes;
    endfunction

    // result of a delivered operation, 8 to 24 cycles after its operands
    function orf_result returned_result(input orf_operation op, input longint cycle);
      longint due;
      if (op.destination < 0)
        return null;
      if (op.result_delay >= 0)
        due = cycle + op.result_delay;
      else
        due = cycle + random.between(delay_low, delay_high);
      return make_result(op.warp, op.destination, draw_lanes(), due);
    endfunction

    // result with no operation of its own, counted as owed until accepted
    function orf_result direct_result(input int warp, input int number, input lanes_t lanes);
      orf_result result;
      result = make_result(warp, number, lanes, 0);
      unsent[address(warp, number)]++;
      owed[warp]++;
      return result;
    endfunction

    function orf_operation direct_op(input int warp, input int source0, input int source1,
                                     input int source2, input bit exit_op);
      orf_operation op;
      int           picked [SOURCES];
      picked[0] = source0;
      picked[1] = source1;
      picked[2] = source2;
      op = new();
      op.warp = warp;
      op.exit_op = exit_op;
      op.reserved = random.word();
      for (int s = 0; s < SOURCES; s++) begin
        op.source_valid[s] = picked[s] >= 0;
        op.source[s] = picked[s] >= 0 ? picked[s] : random.below(REGS);
      end
      op.destination = -1;
      return op;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Directed case written from a model counterexample
  // --------------------------------------------------------------------------

  typedef enum {CASE_SENDER_HOLD, CASE_SENDER_RELEASE, CASE_OP, CASE_RESULT, CASE_READY_LOW,
                CASE_DRAIN, CASE_DRAIN_ALL, CASE_END} case_event_t;

  // Events in file order. A pipeline case counts clk cycles from the end
  // of the core reset, a message case numbers the steps of its arrivals.
  class orf_case;
    string       name;
    string       variant;
    string       failure;
    bit          message_model;
    case_event_t kind [$];
    int          at [$];
    int          warp [$];
    int          source0 [$];
    int          source1 [$];
    int          source2 [$];
    bit          exit_op [$];
    int          number [$];
    lanes_t      lanes [$];
    int          value [$];
    string       problem;

    local function string trimmed(input string text);
      int first;
      int last;
      first = 0;
      last  = text.len() - 1;
      while (first <= last && (text[first] == " " || text[first] == "\t"))
        first++;
      while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
        last--;
      return first > last ? "" : text.substr(first, last);
    endfunction

    local function bit starts(input string text, input string prefix);
      return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
    endfunction

    // one source, "-" or "wW.rR" of the operation's own warp
    local function bit source(input string text, input int op_warp, output int picked);
      int w;
      int r;
      picked = -1;
      if (text == "-")
        return 1;
      if ($sscanf(text, "w%d.r%d", w, r) != 2 || w != op_warp || r < 0 || r >= REGS)
        return 0;
      picked = r;
      return 1;
    endfunction

    local function bit sources(input string text, input int op_warp, output int picked [SOURCES]);
      string part;
      int    count;
      int    start;
      foreach (picked[s])
        picked[s] = -1;
      count = 0;
      start = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          if (count >= SOURCES)
            return 0;
          part = i > start ? text.substr(start, i - 1) : "";
          if (!source(part, op_warp, picked[count]))
            return 0;
          count++;
          start = i + 1;
        end
      end
      return count > 0;
    endfunction

    local function void add(input case_event_t event_kind, input int cycle);
      kind.push_back(event_kind);
      at.push_back(cycle);
      warp.push_back(0);
      source0.push_back(-1);
      source1.push_back(-1);
      source2.push_back(-1);
      exit_op.push_back(0);
      number.push_back(0);
      lanes.push_back('0);
      value.push_back(0);
    endfunction

    local function bit event_line(input string line);
      int    cycle;
      int    digits;
      string rest;
      int    id;
      int    w;
      int    r;
      int    flag;
      int    count;
      int    picked [SOURCES];
      logic [15:0] mask;
      string list;

      digits = 0;
      while (digits < line.len() && line[digits] >= "0" && line[digits] <= "9")
        digits++;
      if (digits == 0 || $sscanf(line.substr(0, digits - 1), "%d", cycle) != 1)
        return 0;
      rest = trimmed(line.substr(digits, line.len() - 1));

      if (starts(rest, "sender in reset")) begin
        add(CASE_SENDER_HOLD, cycle);
      end
      else if (starts(rest, "sender out of reset")) begin
        add(CASE_SENDER_RELEASE, cycle);
      end
      else if (starts(rest, "op ")) begin
        if ($sscanf(rest, "op id=%d warp=%d src=%s exit=%d", id, w, list, flag) != 4 || w < 0 || w >= WARPS)
          return 0;
        if (!sources(list, w, picked))
          return 0;
        add(CASE_OP, cycle);
        warp[$]    = w;
        source0[$] = picked[0];
        source1[$] = picked[1];
        source2[$] = picked[2];
        exit_op[$] = flag != 0;
      end
      else if (starts(rest, "result ")) begin
        if ($sscanf(rest, "result w%d.r%d lanes=0x%h value=%d", w, r, mask, count) != 4
            || w < 0 || w >= WARPS || r < 0 || r >= REGS || mask == '0)
          return 0;
        add(CASE_RESULT, cycle);
        warp[$]   = w;
        number[$] = r;
        lanes[$]  = mask;
        value[$]  = count;
      end
      else if (rest == "opd_ready 0") begin
        add(CASE_READY_LOW, cycle);
      end
      else if (starts(rest, "drain until")) begin
        add(CASE_DRAIN_ALL, cycle);
      end
      else if (starts(rest, "drain ")) begin
        if ($sscanf(rest, "drain %d", count) != 1)
          return 0;
        add(CASE_DRAIN, cycle);
      end
      else if (rest == "end") begin
        add(CASE_END, cycle);
      end
      else begin
        return 0;
      end
      return 1;
    endfunction

    // Returns 0 and sets problem for a missing file, an unread line or a
    // case with no event.
    function bit read(input string path, input string case_name);
      int    fd;
      string line;
      string text;
      int    lines;
      name    = case_name;
      variant = "";
      failure = "";
      problem = "";
      message_model = 0;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        problem = $sformatf("case %s: cannot open %s", name, path);
        return 0;
      end
      lines = 0;
      while ($fgets(line, fd) != 0) begin
        lines++;
        text = trimmed(line);
        if (text == "")
          continue;
        if (text[0] == "#") begin
          if (starts(text, "# Found by model/orf_messages.m"))
            message_model = 1;
          if (starts(text, "# Found by model/")) begin
            for (int i = 0; i + 5 < text.len(); i++)
              if (text.substr(i, i + 4) == "with " && variant == "")
                variant = text.substr(i + 5, text.len() - 1);
            for (int i = 0; i + 1 < variant.len(); i++)
              if (variant.substr(i, i + 1) == ". ") begin
                variant = variant.substr(0, i - 1);
                break;
              end
          end
          if (starts(text, "# Model failure: "))
            failure = text.substr(17, text.len() - 1);
          continue;
        end
        if (!event_line(text)) begin
          problem = $sformatf("case %s: cannot read line %0d of %s: %s", name, lines, path, text);
          $fclose(fd);
          return 0;
        end
      end
      $fclose(fd);
      if (kind.size() == 0 || failure == "") begin
        problem = $sformatf("case %s: no events or no model failure in %s", name, path);
        return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
