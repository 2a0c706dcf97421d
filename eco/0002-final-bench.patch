diff -ruN a/tb/orf_ref_pkg.sv b/tb/orf_ref_pkg.sv
--- a/tb/orf_ref_pkg.sv	2026-12-23 04:14:30.000000000 +0000
+++ b/tb/orf_ref_pkg.sv	2026-12-23 05:10:31.393861364 +0000
@@ -11,6 +11,10 @@
   localparam int RESULT_BITS   = LANES * 32;
   localparam int HINT_DELAY_MAX = WAKE_CYCLES + 2 * BANKS;
 
+  // final revision's register map
+  localparam logic [31:0] FINAL_ID         = 32'h0F0A_0101;
+  localparam logic [7:0]  RELEASES_ADDRESS = 8'h07;
+
   typedef logic [31:0]      word_t;
   typedef logic [LANES-1:0] lanes_t;
 
@@ -95,6 +99,11 @@
         known[address(warp, number)] = '0;
     endfunction
 
+    // after a last-use read every lane is undefined until a result writes it
+    function void release_register(input int a);
+      known[a] = '0;
+    endfunction
+
     function void apply(input int warp, input int number, input lanes_t lanes,
                         input logic [RESULT_BITS-1:0] data);
       int a;
@@ -117,9 +126,11 @@
     int          warp;
     int          source [SOURCES];
     bit          source_valid [SOURCES];
+    bit          last_use [SOURCES];
     bit          exit_op;
     int          id;
     int          destination;
+    bit          staged;
     logic [20:0] reserved;
 
     word_t       expected [SOURCES][LANES];
@@ -127,6 +138,11 @@
     word_t       later [SOURCES][LANES];
     lanes_t      later_valid [SOURCES];
 
+    // lanes that must still hold an older bank row, for a dead entry whose
+    // write-back was skipped
+    word_t       row [SOURCES][LANES];
+    lanes_t      row_lanes [SOURCES];
+
     longint      accept_cycle;
     longint      not_before;
 
@@ -135,14 +151,17 @@
       exit_op = 0;
       id = 0;
       destination = -1;
+      staged = 0;
       reserved = '0;
       accept_cycle = 0;
       not_before = 0;
       for (int s = 0; s < SOURCES; s++) begin
         source[s] = 0;
         source_valid[s] = 0;
+        last_use[s] = 0;
         known[s] = '0;
         later_valid[s] = '0;
+        row_lanes[s] = '0;
       end
     endfunction
 
@@ -156,6 +175,8 @@
       word[OP_SRC1_LSB + REG_W] = source_valid[1];
       word[OP_SRC2_LSB +: REG_W] = source[2][REG_W-1:0];
       word[OP_SRC2_LSB + REG_W] = source_valid[2];
+      for (int s = 0; s < SOURCES; s++)
+        word[OP_LAST_LSB + s] = last_use[s];
       word[OP_EXIT_BIT] = exit_op;
       word[OP_ID_LSB +: ID_W] = id[ID_W-1:0];
       word[63:43] = reserved;
@@ -169,11 +190,46 @@
       return 0;
     endfunction
 
+    // A valid source is released when any valid source naming the same
+    // register carries the last-use bit.
+    function bit marked(input int s);
+      if (!source_valid[s])
+        return 0;
+      for (int t = 0; t < SOURCES; t++)
+        if (source_valid[t] && last_use[t] && source[t] == source[s])
+          return 1;
+      return 0;
+    endfunction
+
+    // lowest source of each released register, as the release lanes count it
+    function bit release_lane(input int s);
+      if (!marked(s))
+        return 0;
+      for (int t = 0; t < s; t++)
+        if (source_valid[t] && source[t] == source[s])
+          return 0;
+      return 1;
+    endfunction
+
+    function int releases();
+      int count;
+      count = 0;
+      for (int s = 0; s < SOURCES; s++)
+        count += release_lane(s);
+      return count;
+    endfunction
+
     function string describe();
       string text;
       text = $sformatf("id %0d warp %0d reads", id, warp);
-      for (int s = 0; s < SOURCES; s++)
-        text = source_valid[s] ? $sformatf("%s r%0d", text, source[s]) : $sformatf("%s -", text);
+      for (int s = 0; s < SOURCES; s++) begin
+        if (!source_valid[s])
+          text = $sformatf("%s -", text);
+        else if (last_use[s])
+          text = $sformatf("%s r%0d (last)", text, source[s]);
+        else
+          text = $sformatf("%s r%0d", text, source[s]);
+      end
       if (exit_op)
         text = $sformatf("%s, exit", text);
       return text;
@@ -241,6 +297,9 @@
             op.expected[s][lane] = registers.value[a][lane];
         end
       end
+      for (int s = 0; s < SOURCES; s++)
+        if (op.release_lane(s))
+          registers.release_register(address(op.warp, op.source[s]));
       waiting.push_back(op);
       accepted++;
     endfunction
@@ -333,6 +392,11 @@
               errors++;
             end
           end
+          else if (op.row_lanes[s][lane] && !op.known[s][lane] && got != op.row[s][lane]) begin
+            if (errors == 0)
+              message = $sformatf("operand set %s: source %0d (r%0d) lane %0d is %08h, but the bank row kept by the dead entry holds %08h", op.describe(), s, op.source[s], lane, got, op.row[s][lane]);
+            errors++;
+          end
           else if (op.known[s][lane] && got != op.expected[s][lane]) begin
             if (op.later_valid[s][lane] && got == op.later[s][lane]) begin
               later_matches++;
@@ -445,6 +509,15 @@
     longint      exit_last [BANKS];
     bit          exit_banks [WARPS][BANKS];
 
+    // last-use releases by operation id, and the release lanes that
+    // RELEASES counts, by the edges of acceptance and delivery
+    logic [BANKS-1:0] release_banks [int];
+    longint      pending_from [int];
+    int          pending_count [int];
+    longint      done_from [$];
+    longint      done_by [$];
+    int          done_count [$];
+
     // spans of edges over which the flag is known, for STATUS
     longint      span_lo [BANKS][$];
     longint      span_hi [BANKS][$];
@@ -457,6 +530,8 @@
     bit          known;
     bit          in_reset;
     int          status_judged;
+    int          live_judged;
+    int          releases_judged;
     int          wakes_judged;
     int          wakes_low;
     int          wakes_high;
@@ -466,6 +541,8 @@
       known    = 0;
       in_reset = 0;
       status_judged = 0;
+      live_judged   = 0;
+      releases_judged = 0;
       wakes_judged  = 0;
       for (int b = 0; b < BANKS; b++) begin
         phase[b] = BANK_BUSY;
@@ -496,6 +573,12 @@
       end
       foreach (exit_banks[w, b])
         exit_banks[w][b] = 0;
+      release_banks.delete();
+      pending_from.delete();
+      pending_count.delete();
+      done_from.delete();
+      done_by.delete();
+      done_count.delete();
       for (int b = 0; b < BANKS; b++) begin
         phase[b]         = BANK_ASLEEP;
         asleep_since[b]  = edge_now + 3;
@@ -687,6 +770,7 @@
       foreach (named[b])
         if (named[b])
           demand(b, accepted);
+      release_accepted(op, accepted);
     endfunction
 
     // Reads are granted three edges after acceptance at the earliest and
@@ -703,6 +787,59 @@
         if (named[b])
           served(b, op.accept_cycle + 3, delivered - 4);
       end
+      release_delivered(op, delivered);
+    endfunction
+
+    // A last-use release clears its live bits on the same path as an exit,
+    // five edges after allocation, and RELEASES counts it two edges after.
+    function void release_accepted(input orf_operation op, input longint accepted);
+      int               a;
+      int               b;
+      logic [BANKS-1:0] banks;
+      if (!known || op.releases() == 0)
+        return;
+      pending_from[op.id]  = accepted;
+      pending_count[op.id] = op.releases();
+      banks = '0;
+      for (int s = 0; s < SOURCES; s++) begin
+        a = address(op.warp, op.source[s]);
+        b = a % BANKS;
+        if (op.release_lane(s) && live[a]) begin
+          live[a] = 0;
+          if (!banks[b])
+            exits_open[b]++;
+          banks[b] = 1'b1;
+          live_count[b]--;
+          if (live_count[b] == 0) begin
+            live_old[b] = 1;
+            live_lo[b]  = accepted + 8;
+            live_hi[b]  = NEVER;
+          end
+        end
+      end
+      release_banks[op.id] = banks;
+      resettle();
+    endfunction
+
+    function void release_delivered(input orf_operation op, input longint delivered);
+      if (!known || !pending_from.exists(op.id))
+        return;
+      done_from.push_back(pending_from[op.id]);
+      done_by.push_back(delivered);
+      done_count.push_back(pending_count[op.id]);
+      pending_from.delete(op.id);
+      pending_count.delete(op.id);
+      for (int b = 0; b < BANKS; b++) begin
+        if (release_banks[op.id][b]) begin
+          exits_open[b]--;
+          if (delivered > exit_last[b])
+            exit_last[b] = delivered;
+          if (exits_open[b] == 0 && live_hi[b] == NEVER)
+            live_hi[b] = exit_last[b];
+        end
+      end
+      release_banks.delete(op.id);
+      resettle();
     endfunction
 
     // A result makes its register live four edges after acceptance, and its
@@ -873,6 +1010,53 @@
       return 1;
     endfunction
 
+    // The live flag of a bank index is judged once its last change has
+    // reached the scheduler two edges before the access can be performed.
+    function bit check_live(input logic [5:0] flags, input longint first);
+      bit expected;
+      message = "";
+      if (!known)
+        return 1;
+      for (int b = 0; b < BANKS; b++) begin
+        if (live_hi[b] != NEVER && live_hi[b] + 2 <= first) begin
+          expected = live_count[b] != 0;
+          live_judged++;
+          if (flags[b] !== expected) begin
+            message = $sformatf("STATUS live %06b, but the model has bank %0d with %0d live registers since edge %0d",
+                                flags, b, live_count[b], live_hi[b]);
+            return 0;
+          end
+        end
+      end
+      return 1;
+    endfunction
+
+    // A release lane is counted between five edges after its operation's
+    // acceptance and three before its delivery.
+    function bit check_releases(input logic [31:0] count, input longint first, input longint last);
+      longint low;
+      longint high;
+      message = "";
+      if (!known)
+        return 1;
+      low  = 0;
+      high = 0;
+      foreach (done_count[i]) begin
+        if (done_by[i] + 2 <= first)
+          low += done_count[i];
+        if (done_from[i] + 5 <= last)
+          high += done_count[i];
+      end
+      foreach (pending_from[id])
+        if (pending_from[id] + 5 <= last)
+          high += pending_count[id];
+      if (low == high)
+        releases_judged++;
+      if (longint'(count) < low || longint'(count) > high)
+        message = $sformatf("RELEASES reads %0d, the model counts %0d to %0d release lanes", count, low, high);
+      return message == "";
+    endfunction
+
     // A wake counts in WAKES two edges after it starts, and a read
     // performed at an edge shows the count of the edge before.
     function bit check_wakes(input logic [31:0] wakes, input longint first, input longint last);
@@ -923,7 +1107,7 @@
 
   class orf_regport_model;
     localparam logic [31:0] CTRL_FIELDS   = 32'h0000_FF01;
-    localparam logic [31:0] STATUS_FIELDS = 32'h0000_013F;
+    localparam logic [31:0] STATUS_FIELDS = 32'h003F_013F;
 
     logic [31:0] ctrl;
     logic [31:0] scratch;
@@ -961,8 +1145,8 @@
       message = "";
       case (word_address)
         RP_ID: begin
-          if (data != ORF_ID)
-            message = $sformatf("ID reads %08h, expected %08h", data, ORF_ID);
+          if (data != FINAL_ID)
+            message = $sformatf("ID reads %08h, expected %08h", data, FINAL_ID);
         end
         RP_CTRL: begin
           if ((data & CTRL_FIELDS) != (ctrl & CTRL_FIELDS))
@@ -974,7 +1158,7 @@
           if ((data & ~STATUS_FIELDS) != '0)
             message = $sformatf("STATUS reads %08h, unused bits set", data);
         end
-        RP_OPS, RP_REPLAYS, RP_WAKES: ;
+        RP_OPS, RP_REPLAYS, RP_WAKES, RELEASES_ADDRESS: ;
         RP_SCRATCH: begin
           if (data != scratch)
             message = $sformatf("SCRATCH reads %08h, expected %08h", data, scratch);
diff -ruN a/tb/orf_stim_pkg.sv b/tb/orf_stim_pkg.sv
--- a/tb/orf_stim_pkg.sv	2026-12-23 04:14:30.000000000 +0000
+++ b/tb/orf_stim_pkg.sv	2026-12-23 05:10:31.393933830 +0000
@@ -7,6 +7,8 @@
   import orf_pkg::*;
   import orf_ref_pkg::*;
 
+  typedef class orf_warp_scheduler;
+
   // --------------------------------------------------------------------------
   // One result on its way to res_
   // --------------------------------------------------------------------------
@@ -40,6 +42,10 @@
     orf_result directed [$];
     int        send_percent;
 
+    // holds back a result to a register whose releasing operation has not
+    // yet been delivered
+    orf_warp_scheduler owner;
+
     function new();
       send_percent = 100;
       clear();
@@ -65,6 +71,10 @@
       return count;
     endfunction
 
+    function bit held_back(input orf_result result);
+      return owner != null && owner.releasing[address(result.warp, result.number)] != 0;
+    endfunction
+
     // Directed results go first and in order, then returned results by due cycle.
     function orf_result pick(input longint cycle, input orf_random random);
       int        best;
@@ -73,14 +83,14 @@
         return null;
       if (send_percent < 100 && !random.chance(send_percent))
         return null;
-      if (directed.size() > 0 && directed[0].due <= cycle) begin
+      if (directed.size() > 0 && directed[0].due <= cycle && !held_back(directed[0])) begin
         chosen = directed.pop_front();
         credits--;
         return chosen;
       end
       best = -1;
       foreach (scheduled[i])
-        if (scheduled[i].due <= cycle && (best < 0 || scheduled[i].due < scheduled[best].due))
+        if (scheduled[i].due <= cycle && (best < 0 || scheduled[i].due < scheduled[best].due) && !held_back(scheduled[i]))
           best = i;
       if (best < 0)
         return null;
@@ -100,10 +110,13 @@
   // which the block must honour), and issues a directed exit only once all
   // of that warp's results have been accepted or are offered in the same
   // cycle. Issue stops while held, which the bench sets when too many
-  // results wait for credits.
+  // results wait for credits. A register released on its last use is read
+  // again only after a result to it has been accepted.
   class orf_warp_scheduler;
     orf_random      random;
     int             unsent [ADDRESSES];
+    bit             released [ADDRESSES];
+    int             releasing [ADDRESSES];
     int             owed [WARPS];
     int             offered [WARPS];
     int             open_ops [WARPS];
@@ -123,6 +136,11 @@
     int             partial_percent;
     int             delay_low;
     int             delay_high;
+    int             last_rate;
+    int             lookahead;
+    orf_operation   staged [$];
+    int             staged_count [WARPS];
+    longint         marked_reads;
     int             budget;
     bit             held;
 
@@ -139,28 +157,40 @@
       partial_percent = 0;
       delay_low = 8;
       delay_high = 24;
+      last_rate = 0;
+      lookahead = 0;
+      marked_reads = 0;
       budget = -1;
       held = 0;
       clear();
     endfunction
 
     function void clear();
-      for (int a = 0; a < ADDRESSES; a++)
+      for (int a = 0; a < ADDRESSES; a++) begin
         unsent[a] = 0;
+        released[a] = 0;
+        releasing[a] = 0;
+      end
       for (int w = 0; w < WARPS; w++) begin
         owed[w] = 0;
         offered[w] = 0;
         open_ops[w] = 0;
         retiring[w] = 0;
         exiting[w] = 0;
+        staged_count[w] = 0;
       end
+      staged.delete();
       directed.delete();
     endfunction
 
-    function bit readable(input int warp, input int number);
+    function bit writable(input int warp, input int number);
       return unsent[address(warp, number)] == 0;
     endfunction
 
+    function bit readable(input int warp, input int number);
+      return writable(warp, number) && !released[address(warp, number)];
+    endfunction
+
     function bit idle();
       for (int w = 0; w < WARPS; w++)
         if (owed[w] != 0 || open_ops[w] != 0)
@@ -179,6 +209,24 @@
       return -1;
     endfunction
 
+    // A register freed by its last read is taken first, as a compiler reuses
+    // it.
+    function int draw_writable(input int warp);
+      int number;
+      if (last_rate > 0)
+        repeat (16) begin
+          number = random.below(register_span);
+          if (writable(warp, number) && released[address(warp, number)])
+            return number;
+        end
+      repeat (16) begin
+        number = random.below(register_span);
+        if (writable(warp, number))
+          return number;
+      end
+      return -1;
+    endfunction
+
     function orf_operation build(input int warp, input bit exit_op);
       orf_operation op;
       int           number;
@@ -196,19 +244,91 @@
             op.source_valid[s] = 1;
           end
         end
+        if (last_rate > 0)
+          op.last_use[s] = random.below(last_rate) == 0;
       end
       op.destination = -1;
       if (results_on && !exit_op)
-        op.destination = draw_readable(warp);
+        op.destination = draw_writable(warp);
       return op;
     endfunction
 
+    // The warp's operations are built some ahead, so that a destination can
+    // be a register that a waiting operation of the warp reads, or the new
+    // operation itself. Its newest read then carries the last-use bit, as a
+    // compiler reuses a register after the last read of its value. The
+    // result is counted as outstanding from here on.
+    function void stage(input int warp);
+      orf_operation op;
+      orf_operation reader;
+      int           candidates [$];
+      int           number;
+      op = build(warp, 0);
+      op.staged = 1;
+      if (op.destination >= 0) begin
+        for (int s = 0; s < SOURCES; s++)
+          if (op.source_valid[s])
+            candidates.push_back(op.source[s]);
+        foreach (staged[k])
+          for (int s = 0; s < SOURCES; s++)
+            if (staged[k].warp == warp && staged[k].source_valid[s] && writable(warp, staged[k].source[s]))
+              candidates.push_back(staged[k].source[s]);
+        if (candidates.size() > 0) begin
+          number = candidates[random.below(candidates.size())];
+          op.destination = number;
+          reader = op.reads(address(warp, number)) ? op : null;
+          for (int k = staged.size() - 1; k >= 0 && reader == null; k--)
+            if (staged[k].warp == warp && staged[k].reads(address(warp, number)))
+              reader = staged[k];
+          for (int s = SOURCES - 1; s >= 0; s--)
+            if (reader.source_valid[s] && reader.source[s] == number && !reader.marked(s)) begin
+              reader.last_use[s] = 1;
+              marked_reads++;
+            end
+        end
+        unsent[address(warp, op.destination)]++;
+        owed[warp]++;
+      end
+      staged.push_back(op);
+      staged_count[warp]++;
+    endfunction
+
+    function orf_operation unstage_first(input int warp);
+      orf_operation op;
+      foreach (staged[k]) begin
+        if (staged[k].warp == warp) begin
+          op = staged[k];
+          staged.delete(k);
+          staged_count[warp]--;
+          return op;
+        end
+      end
+      return null;
+    endfunction
+
+    function void unstage();
+      foreach (staged[k]) begin
+        if (staged[k].destination >= 0) begin
+          unsent[address(staged[k].warp, staged[k].destination)]--;
+          owed[staged[k].warp]--;
+        end
+        staged_count[staged[k].warp]--;
+      end
+      staged.delete();
+    endfunction
+
     // bookkeeping of an operation put on op_, generated or directed
     function void issue(input orf_operation op);
       op.id = next_id;
       next_id = (next_id + 1) % (1 << ID_W);
       open_ops[op.warp]++;
-      if (op.destination >= 0) begin
+      for (int s = 0; s < SOURCES; s++) begin
+        if (op.release_lane(s)) begin
+          released[address(op.warp, op.source[s])] = 1;
+          releasing[address(op.warp, op.source[s])]++;
+        end
+      end
+      if (op.destination >= 0 && !op.staged) begin
         unsent[address(op.warp, op.destination)]++;
         owed[op.warp]++;
       end
@@ -222,10 +342,12 @@
       orf_operation op;
       int           choices [$];
       int           warp;
+      if (!enabled)
+        unstage();
       if (directed.size() > 0) begin
         op = directed[0];
         for (int s = 0; s < SOURCES; s++)
-          if (op.source_valid[s] && !readable(op.warp, op.source[s]))
+          if (op.source_valid[s] && !writable(op.warp, op.source[s]))
             return null;
         if (op.exit_op && owed[op.warp] != offered[op.warp])
           return null;
@@ -234,6 +356,11 @@
         return op;
       end
       for (int w = 0; w < WARPS; w++) begin
+        if (retiring[w] && staged_count[w] > 0) begin
+          op = unstage_first(w);
+          issue(op);
+          return op;
+        end
         if (retiring[w] && !exiting[w] && owed[w] == 0) begin
           op = build(w, 1);
           issue(op);
@@ -252,7 +379,14 @@
       if (choices.size() == 0)
         return null;
       warp = choices[random.below(choices.size())];
-      op = build(warp, 0);
+      if (lookahead > 0) begin
+        while (staged_count[warp] <= lookahead)
+          stage(warp);
+        op = unstage_first(warp);
+      end
+      else begin
+        op = build(warp, 0);
+      end
       issue(op);
       if (budget > 0)
         budget--;
@@ -267,11 +401,15 @@
     function void result_accepted(input orf_result result);
       owed[result.warp]--;
       offered[result.warp]--;
+      released[address(result.warp, result.number)] = 0;
     endfunction
 
     // A warp slot takes a new occupant once its exit has left.
     function void delivered(input orf_operation op);
       open_ops[op.warp]--;
+      for (int s = 0; s < SOURCES; s++)
+        if (op.release_lane(s))
+          releasing[address(op.warp, op.source[s])]--;
       if (op.exit_op) begin
         exiting[op.warp] = 0;
         retiring[op.warp] = 0;
@@ -347,7 +485,7 @@
   // --------------------------------------------------------------------------
 
   typedef enum {CASE_SENDER_HOLD, CASE_SENDER_RELEASE, CASE_OP, CASE_RESULT, CASE_READY_LOW,
-                CASE_DRAIN, CASE_DRAIN_ALL, CASE_END} case_event_t;
+                CASE_DRAIN, CASE_DRAIN_ALL, CASE_END, CASE_WB_HELD} case_event_t;
 
   // Events in file order. A pipeline case counts clk cycles from the end
   // of the core reset, a message case numbers the steps of its arrivals.
@@ -363,6 +501,7 @@
     int          source1 [$];
     int          source2 [$];
     bit          exit_op [$];
+    logic [SOURCES-1:0] last [$];
     int          number [$];
     lanes_t      lanes [$];
     int          value [$];
@@ -427,6 +566,7 @@
       source1.push_back(-1);
       source2.push_back(-1);
       exit_op.push_back(0);
+      last.push_back('0);
       number.push_back(0);
       lanes.push_back('0);
       value.push_back(0);
@@ -443,6 +583,7 @@
       int    count;
       int    picked [SOURCES];
       logic [15:0] mask;
+      logic [SOURCES-1:0] marks;
       string list;
 
       digits = 0;
@@ -469,6 +610,13 @@
         source1[$] = picked[1];
         source2[$] = picked[2];
         exit_op[$] = flag != 0;
+        marks = '0;
+        for (int i = 0; i + 6 < rest.len(); i++)
+          if (rest.substr(i, i + 5) == "last=s")
+            for (int k = i + 6; k < rest.len() && rest[k] != " "; k++)
+              if (rest[k] >= "0" && rest[k] < "0" + SOURCES && rest[k - 1] == "s")
+                marks[rest[k] - "0"] = 1'b1;
+        last[$] = marks;
       end
       else if (starts(rest, "result ")) begin
         if ($sscanf(rest, "result w%d.r%d lanes=0x%h value=%d", w, r, mask, count) != 4
@@ -494,6 +642,9 @@
       else if (rest == "end") begin
         add(CASE_END, cycle);
       end
+      else if (rest == "write-back held") begin
+        add(CASE_WB_HELD, cycle);
+      end
       else begin
         return 0;
       end
diff -ruN a/tb/orf_tb.sv b/tb/orf_tb.sv
--- a/tb/orf_tb.sv	2026-12-23 04:14:30.000000000 +0000
+++ b/tb/orf_tb.sv	2026-12-23 05:10:31.394302411 +0000
@@ -113,7 +113,7 @@
   real    period_ns = 1.25;
   int     seed      = 1;
   string  test_name = "workload";
-  int     run_limit = 40000;
+  int     run_limit = 60000;
 
   // Both clocks keep their phase while held low, so a held clock resumes
   // on its own grid.
@@ -170,6 +170,7 @@
     bank_states = new();
     scheduler = new(random);
     sender    = new();
+    sender.owner = scheduler;
     op_current  = null;
     res_current = null;
   end
@@ -241,6 +242,7 @@
   bit          ack_forbidden       = 1'b0;
   longint      access_start        = 0;
   longint      access_end          = 0;
+  logic [5:0]  status_live         = '0;
 
   // hints and deliveries seen by directed steps
   int          hint_warps [$];
@@ -829,8 +831,18 @@
       error(regmodel.message);
     awake        = data[5:0];
     intake_empty = data[8];
+    status_live  = data[21:16];
     if (!bank_states.check_status(awake, access_start + 1, access_end))
       error(bank_states.message);
+    if (!bank_states.check_live(status_live, access_start + 1))
+      error(bank_states.message);
+  endtask
+
+  task automatic read_releases();
+    logic [31:0] data;
+    read_register(RELEASES_ADDRESS, data);
+    if (!bank_states.check_releases(data, access_start + 1, access_end))
+      error(bank_states.message);
   endtask
 
   task automatic read_wakes(output logic [31:0] data);
@@ -913,6 +925,15 @@
     scheduler.directed.push_back(scheduler.direct_op(warp, source0, source1, source2, 1'b0));
   endtask
 
+  task automatic send_last(input int warp, input int source0, input int source1, input int source2,
+                           input logic [SOURCES-1:0] last, input bit exit_op);
+    orf_operation op;
+    op = scheduler.direct_op(warp, source0, source1, source2, exit_op);
+    for (int s = 0; s < SOURCES; s++)
+      op.last_use[s] = last[s];
+    scheduler.directed.push_back(op);
+  endtask
+
   function automatic bit quiet();
     return scheduler.idle() && board.waiting.size() == 0 && sender.queued() == 0 && res_current == null && op_current == null;
   endfunction
@@ -998,6 +1019,7 @@
     read_register(RP_OPS, ops);
     if (ops != 32'(ops_since_reset))
       error($sformatf("OPS reads %0d, %0d operand sets delivered since core reset", ops, ops_since_reset));
+    read_releases();
   endtask
 
   task automatic finish_run();
@@ -1008,6 +1030,7 @@
     cycles(40);
     read_status(awake, intake_empty);
     read_wakes(wakes);
+    read_releases();
     if (sender.credits != RESULT_DEPTH)
       error($sformatf("sender holds %0d credits with the block idle, expected %0d", sender.credits, RESULT_DEPTH));
     if (board.waiting.size() != 0)
@@ -1017,6 +1040,7 @@
                    board.passes, board.later_matches, same_edge_reads, latency_max));
     note($sformatf("bank states: %0d STATUS bits and %0d exact WAKES reads judged, %0d macro cycles held quiet, %0d macro clock starts",
                    bank_states.status_judged, bank_states.wakes_judged, quiet_checks, macro_starts));
+    note($sformatf("releases: %0d live flags and %0d exact RELEASES reads judged", bank_states.live_judged, bank_states.releases_judged));
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -1067,7 +1091,8 @@
     longint      writes;
     start_up();
     warm_up(0, WARPS);
-    scheduler.enabled = 1'b1;
+    scheduler.lookahead = 4;
+    scheduler.enabled   = 1'b1;
     cycles(150);
 
     note("opd_ready stall of 3 cycles");
@@ -1108,6 +1133,7 @@
     if (exits_accepted < 4)
       error($sformatf("only %0d of the 5 warp exits were issued", exits_accepted));
 
+    note($sformatf("last-use bits on %0d sources of %0d operations", scheduler.marked_reads, board.accepted));
     writes = 0;
     for (int m = 0; m < MACROS; m++)
       writes += orf_macro_watch_pkg::write_edges[m];
@@ -1131,6 +1157,7 @@
     scheduler.warp_mask       = 24'h000FFF;
     scheduler.valid_percent   = 90;
     scheduler.partial_percent = 10;
+    scheduler.last_rate       = 8;
     scheduler.enabled         = 1'b1;
 
     stall_percent = 15;
@@ -1318,6 +1345,66 @@
     check_idle_saturation();
     scan_pulses();
     read_wakes(wakes_after);
+    mid_warp_sleep();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Sleep in mid-warp
+  // --------------------------------------------------------------------------
+
+  // Warp 0 alone after a core reset, with an idle limit of 255. r1 is the
+  // only live register of bank 1, and its last read lets the bank sleep long
+  // before the idle limit. A result to r7, in bank 1 as well, wakes it again
+  // within the 255 cycles. The second round reads r1 on two sources with the
+  // bit on the second, and the third releases r1 and r7 together.
+  task automatic mid_warp_sleep();
+    logic [31:0] wakes_before;
+    logic [31:0] wakes_after;
+    logic [5:0]  awake;
+    bit          intake_empty;
+    longint      first_result;
+
+    for (int round = 0; round < 3; round++) begin
+      core_reset(40);
+      wait_core_open();
+      wait_initial_credits(60);
+      write_register(RP_CTRL, 32'h0000_FF01);
+      read_wakes(wakes_before);
+
+      send_result(0, 1, '1);
+      if (round == 2)
+        send_result(0, 7, '1);
+      while (sender.directed.size() != 0)
+        @(negedge clk);
+      first_result = cycle;
+      case (round)
+        0:       send_last(0, 1, -1, -1, 3'b001, 1'b0);
+        1:       send_last(0, 1, 1, -1, 3'b010, 1'b0);
+        default: send_last(0, 1, 7, 2, 3'b011, 1'b0);
+      endcase
+      wait_delivered(200);
+      read_status(awake, intake_empty);
+      if (awake[1] !== 1'b0 || status_live[1] !== 1'b0)
+        error($sformatf("mid-warp sleep, round %0d: STATUS awake %06b live %06b after the last read of bank 1's live registers",
+                        round, awake, status_live));
+
+      send_result(0, 7, '1);
+      send_op(0, 7, -1, -1);
+      wait_delivered(200);
+      if (cycle - first_result > 255)
+        error($sformatf("mid-warp sleep, round %0d: second result %0d cycles after the first, beyond the idle limit",
+                        round, cycle - first_result));
+      cycles(20);
+      read_wakes(wakes_after);
+      if (wakes_after - wakes_before != (round == 2 ? 3 : 2))
+        error($sformatf("mid-warp sleep, round %0d: WAKES rose by %0d, expected %0d",
+                        round, wakes_after - wakes_before, round == 2 ? 3 : 2));
+      read_status(awake, intake_empty);
+      if (status_live !== 6'b000010)
+        error($sformatf("mid-warp sleep, round %0d: STATUS live %06b with r7 live, expected 000010", round, status_live));
+      read_releases();
+      note($sformatf("mid-warp sleep, round %0d: WAKES rose by %0d", round, wakes_after - wakes_before));
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -1470,8 +1557,10 @@
     scheduler.register_span   = 8;
     scheduler.partial_percent = 70;
     scheduler.valid_percent   = 90;
+    scheduler.last_rate       = 6;
     scheduler.enabled         = 1'b1;
     cycles(800);
+    scheduler.last_rate       = 0;
 
     // two partial writes to one register, read at once and after eviction
     for (int k = 0; k < 12; k++) begin
@@ -1517,9 +1606,42 @@
         wait_delivered(200);
       end
     end
+    release_then_partial();
     cycles(200);
   endtask
 
+  // A last-use read, by an operation that writes the register itself in
+  // every second case, then a partial result and reads of the register from
+  // the cache and from the bank. Only the lanes of the result are defined.
+  task automatic release_then_partial();
+    orf_operation op;
+    int           warp;
+    int           number;
+
+    write_register(RP_CTRL, 32'h0000_1001);
+    for (int k = 0; k < 16; k++) begin
+      warp   = k % 8;
+      number = 16 + k % 12;
+      send_result(warp, number, k % 4 == 3 ? partial_lanes() : '1);
+      op = scheduler.direct_op(warp, number, k % 3 == 0 ? number : -1, random.below(8), 1'b0);
+      op.last_use[k % 3 == 0 ? 1 : 0] = 1'b1;
+      if (k % 2 == 1)
+        op.destination = number;
+      scheduler.directed.push_back(op);
+      if (k % 2 == 0)
+        send_result(warp, number, partial_lanes());
+      send_op(warp, number, -1, number);
+      cycles(random.between(0, 12));
+    end
+    wait_delivered(500);
+    for (int number = 0; number < CACHE_ENTRIES + 2; number++)
+      send_result(9, number, '1);
+    wait_delivered(300);
+    for (int k = 0; k < 12; k++)
+      send_op(k % 8, 16 + k, -1, -1);
+    wait_delivered(300);
+  endtask
+
   // --------------------------------------------------------------------------
   // Warp exit and a new occupant
   // --------------------------------------------------------------------------
@@ -1532,6 +1654,7 @@
     write_register(RP_CTRL, 32'h0000_FF01);
     warm_up(0, 6);
     scheduler.warp_mask = 24'h00003F;
+    scheduler.last_rate = 8;
     scheduler.enabled   = 1'b1;
     cycles(300);
 
@@ -1569,6 +1692,36 @@
     wait_asleep(200);
 
     exit_behind_result();
+    exit_releases();
+  endtask
+
+  // A last-use bit on a register that no result has written since the core
+  // reset, and last-use bits on an exit, count in RELEASES. Every bank is
+  // asleep with no live register, and each exit follows a result to a
+  // sleeping bank, another one in each round, so that a partial result of
+  // the slot's next warp merges into the entry that the exited warp left
+  // dirty while the bank wakes.
+  task automatic exit_releases();
+    int warp;
+    int number;
+
+    read_releases();
+    send_last(12, 5, -1, 5 + BANKS, 3'b101, 1'b0);
+    wait_delivered(200);
+    read_releases();
+
+    for (int round = 0; round < 4; round++) begin
+      warp   = 13 + round;
+      number = number_in_bank(warp, round);
+      send_result(warp, number, '1);
+      send_last(warp, number, number + BANKS, number, 3'b011, 1'b1);
+      while (scheduler.directed.size() != 0 || op_current != null)
+        @(negedge clk);
+      send_result(warp, number, round % 2 == 0 ? 16'h00F0 : partial_lanes());
+      send_op(warp, number, -1, -1);
+      wait_delivered(200);
+      read_releases();
+    end
   endtask
 
   // Operations two cycles ahead queue the wakes of banks 0 to 4, so that of
@@ -1625,6 +1778,8 @@
     logic [31:0] value;
     logic [31:0] data;
     logic [31:0] unused;
+    logic [5:0]  awake;
+    bit          intake_empty;
     bit          done;
     bit          finished;
 
@@ -1634,6 +1789,7 @@
     write_register(RP_SCRATCH, 32'h1234_5678);
     scheduler.warp_mask       = 24'h0000FF;
     scheduler.partial_percent = 20;
+    scheduler.last_rate       = 8;
     scheduler.enabled         = 1'b1;
     stall_percent = 5;
     stall_min     = 1;
@@ -1677,6 +1833,7 @@
     cycles(30);
     core_reset(10);
     ready_forced_low = 1'b0;
+    send_last(3, 9, -1, 9, 3'b100, 1'b0);
     wait_core_open();
     rp_access(1'b0, RP_SCRATCH, '0, 1'b1, data, done);
     if (!done)
@@ -1685,6 +1842,8 @@
       error($sformatf("SCRATCH reads %08h after core reset, expected 0", data));
     if (first_accept_since == 0 || first_accept_since > 7)
       error($sformatf("first operation after core reset not accepted in time (edge %0d after release)", first_accept_since));
+    read_releases();
+    read_status(awake, intake_empty);
     wait_initial_credits(40);
     warm_up(0, 4);
     cycles(500);
@@ -1701,6 +1860,8 @@
     logic [31:0] new_value;
     logic [31:0] data;
     logic [31:0] unused;
+    logic [5:0]  awake;
+    bit          intake_empty;
     bit          done;
     bit          finished;
 
@@ -1708,6 +1869,7 @@
     scheduler.results_on      = 1'b1;
     scheduler.warp_mask       = 24'h00003F;
     scheduler.partial_percent = 20;
+    scheduler.last_rate       = 8;
     scheduler.enabled         = 1'b1;
     old_value = random.word();
     write_register(RP_SCRATCH, old_value);
@@ -1760,7 +1922,7 @@
     reg_rst_n = 1'b1;
     wait_reg_open();
     rp_access(1'b0, RP_ID, '0, 1'b1, data, done);
-    if (!done || data !== ORF_ID)
+    if (!done || data !== FINAL_ID)
       error($sformatf("ID read in the first reg_clk cycle after reset gave %08h", data));
 
     // reset while idle, then a write in the first cycle
@@ -1779,9 +1941,26 @@
     check_register(RP_SCRATCH);
     check_register(RP_CTRL);
 
+    // reset in traffic with releases, then RELEASES in the first cycle, since
+    // the count and the live table carry on
+    cycles(20);
+    #0.4;
+    reg_rst_n = 1'b0;
+    repeat (4) @(posedge reg_clk);
+    #3.3;
+    reg_rst_n = 1'b1;
+    wait_reg_open();
+    rp_access(1'b0, RELEASES_ADDRESS, '0, 1'b1, data, done);
+    if (!done)
+      error("RELEASES read in the first reg_clk cycle after reset did not complete");
+    else if (!bank_states.check_releases(data, access_start + 1, access_end))
+      error(bank_states.message);
+    read_status(awake, intake_empty);
+
     cycles(200);
     drain(3000);
     check_counters();
+    read_status(awake, intake_empty);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1792,6 +1971,7 @@
     start_up();
     warm_up(0, 4);
     scheduler.valid_percent = 70;
+    scheduler.last_rate     = 8;
     scheduler.enabled       = 1'b1;
     cycles(1200);
 
@@ -1811,6 +1991,42 @@
   // Register port map
   // --------------------------------------------------------------------------
 
+  // Six registers at consecutive addresses, one in each bank, are the only
+  // live registers until their last reads release them, for every address.
+  // STATUS must show all six live flags set, then all clear.
+  task automatic check_live_registers();
+    int         picked [SOURCES];
+    int         count;
+    int         last;
+    logic [5:0] awake;
+    bit         intake_empty;
+
+    for (int first = 0; first < ADDRESSES; first += BANKS) begin
+      last = first + BANKS - 1;
+      for (int a = first; a <= last; a++)
+        send_result(a / REGS, a % REGS, '1);
+      wait_delivered(200);
+      cycles(4);
+      read_status(awake, intake_empty);
+      if (status_live !== 6'h3F)
+        error($sformatf("STATUS live %06b with addresses %0d to %0d written, expected 111111", status_live, first, last));
+
+      count = 0;
+      for (int a = first; a <= last; a++) begin
+        picked[count++] = a % REGS;
+        if (count == SOURCES || a == last || (a + 1) % REGS == 0) begin
+          send_last(a / REGS, picked[0], count > 1 ? picked[1] : -1, count > 2 ? picked[2] : -1, '1, 1'b0);
+          count = 0;
+        end
+      end
+      wait_delivered(200);
+      cycles(4);
+      read_status(awake, intake_empty);
+      if (status_live !== '0)
+        error($sformatf("STATUS live %06b after the last reads of addresses %0d to %0d, expected 000000", status_live, first, last));
+    end
+  endtask
+
   task automatic test_regport();
     logic [7:0]  unlisted [11];
     logic [31:0] patterns [8];
@@ -1820,7 +2036,7 @@
     logic [5:0]  awake;
     bit          intake_empty;
 
-    unlisted = '{8'h07, 8'h08, 8'h0E, 8'h16, 8'h26, 8'h46, 8'h7F, 8'h80, 8'h86, 8'hC6, 8'hFF};
+    unlisted = '{8'h17, 8'h08, 8'h0E, 8'h16, 8'h26, 8'h46, 8'h7F, 8'h80, 8'h86, 8'hC6, 8'hFF};
     patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
                  32'h0000_8001, 32'h0080_0000, 32'h8000_0000, 32'h0F0F_F0F0};
     controls = '{32'h0000_0000, 32'h0000_FF01, 32'h0000_AA00, 32'h0000_5501, 32'hFFFF_FFFF};
@@ -1835,6 +2051,7 @@
     expect_read(RP_OPS, '0, "OPS after reset");
     expect_read(RP_REPLAYS, '0, "REPLAYS after reset");
     expect_read(RP_WAKES, '0, "WAKES after reset");
+    expect_read(RELEASES_ADDRESS, '0, "RELEASES after reset");
     foreach (unlisted[i])
       check_register(unlisted[i]);
 
@@ -1845,6 +2062,8 @@
     write_register(RP_OPS, random.word());
     write_register(RP_REPLAYS, random.word());
     write_register(RP_WAKES, random.word());
+    write_register(RELEASES_ADDRESS, random.word());
+    expect_read(RELEASES_ADDRESS, '0, "RELEASES after a write");
     expect_read(RP_STATUS, 32'h0000_0100, "STATUS after a write");
     expect_read(RP_OPS, '0, "OPS after a write");
     expect_read(RP_REPLAYS, '0, "REPLAYS after a write");
@@ -1872,10 +2091,15 @@
     check_register(RP_CTRL);
     check_register(RP_ID);
 
-    // counters against the bench's own counts
+    check_live_registers();
+
+    // counters against the bench's own counts, with releases of registers
+    // that no result has written
     scheduler.warp_mask  = 24'h000003;
     scheduler.results_on = 1'b0;
+    scheduler.last_rate  = 4;
     run_burst(40, 1000);
+    scheduler.last_rate  = 0;
     check_counters();
     read_register(RP_REPLAYS, data);
     if (longint'(data) < hints_since_reset)
@@ -2050,6 +2274,43 @@
     end
   endtask
 
+  // With an idle limit of 255, bank b holds the only live register, of warp
+  // 14, and is awake. Its last read also names an unwritten register in the
+  // next bank, which is asleep, so the operation is replayed with a hint of
+  // one wake. Once it is delivered, both banks must be asleep, bank b
+  // because its last live register is released. A partial result wakes
+  // bank b again, and a last read sees its lanes.
+  task automatic replayed_last_use();
+    int         number;
+    int         other;
+    logic [5:0] awake;
+    bit         intake_empty;
+
+    write_register(RP_CTRL, 32'h0000_FF01);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      number = number_in_bank(14, bank);
+      other  = number_in_bank(14, (bank + 1) % BANKS) + BANKS;
+      send_result(14, number, '1);
+      wait_delivered(200);
+      cycles(20);
+      clear_hints();
+      send_last(14, number, other, -1, 3'b001, 1'b0);
+      wait_delivered(200);
+      if (hint_delays.size() != 1 || hint_delays[0] != WAKE_CYCLES)
+        error($sformatf("replayed last use of bank %0d: %0d hints, first delay %0d, expected one of %0d",
+                        bank, hint_delays.size(), hint_delays.size() > 0 ? hint_delays[0] : -1, WAKE_CYCLES));
+      read_status(awake, intake_empty);
+      if (awake[bank] !== 1'b0 || status_live[bank] !== 1'b0)
+        error($sformatf("replayed last use of bank %0d: STATUS awake %06b live %06b", bank, awake, status_live));
+      send_result(14, number, partial_lanes());
+      send_last(14, number, -1, -1, 3'b001, 1'b0);
+      wait_delivered(200);
+    end
+    note($sformatf("replayed last reads: every bank slept after its only live register was released, %0d hints", board.hints));
+    read_releases();
+    write_register(RP_CTRL, CTRL_RESET);
+  endtask
+
   task automatic test_wake_replay();
     logic [BANKS-1:0] chain [];
     int          gaps [12];
@@ -2119,6 +2380,8 @@
         cold_op(warp, random.below(REGS), random.below(REGS), random.below(REGS));
     end
 
+    replayed_last_use();
+
     // A result's bank and three banks of an operation named in or near one
     // cycle, then an operation on a fifth bank. With an idle limit of 0 the
     // written bank sleeps as soon as it is written back.
@@ -2349,6 +2612,100 @@
     note($sformatf("%0d reads accepted at the edge of their register's result", same_edge_reads));
 
     results_backlog();
+    dead_writeback();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Dead cache entry that skips its write-back
+  // --------------------------------------------------------------------------
+
+  // After a core reset the cache fills from entry 0. Operations two cycles
+  // ahead queue the wakes of banks 0 to 4, so bank 5 wakes last while eight
+  // of its registers fill the cache dirty, warp 21 r5 in entry 0 and the
+  // register under test, warp 21 r11, in entry 7, 6, 5 or 4. Its last read,
+  // on sources 0 and 2, is replayed until bank 5 wakes and is granted from
+  // the cache while the lower entries are written back one per cycle, so the
+  // entry dies before its turn. Source 1 reads r5 from the cache between
+  // them, so source 2 reads stale data if the entry dies at the grant of
+  // source 0. In the first two rounds an older operation reads two other
+  // entries first, so source 0 loses the cache port in its allocation cycle
+  // and is granted while sources 1 and 2 wait in their slots. Each bank 5
+  // macro then takes seven writes, and the row keeps the value written back
+  // before the reset. A partial result and a read from the bank show the
+  // kept row in the lanes that the result leaves out.
+  task automatic dead_writeback();
+    int                     bank_five [$];
+    int                     fill [CACHE_ENTRIES];
+    int                     target;
+    int                     spare;
+    int                     writes;
+    logic [RESULT_BITS-1:0] old_row;
+    int unsigned            writes_before [MACROS];
+    lanes_t                 kept;
+    orf_operation           reader;
+    orf_result              result;
+
+    for (int a = 20 * REGS; a < 21 * REGS; a++)
+      if (a % BANKS == BANKS - 1)
+        bank_five.push_back(a);
+    target = 21 * REGS + 11;
+
+    for (int round = 0; round < 4; round++) begin
+      spare = 0;
+      foreach (fill[e]) begin
+        if (e == 0) begin
+          fill[e] = 21 * REGS + 5;
+        end
+        else if (e == CACHE_ENTRIES - 1 - round) begin
+          fill[e] = target;
+        end
+        else begin
+          fill[e] = bank_five[spare];
+          spare++;
+        end
+      end
+      result  = scheduler.direct_result(target / REGS, target % REGS, '1);
+      old_row = result.data;
+      sender.directed.push_back(result);
+      wait_delivered(200);
+      cycles(30);
+      core_reset(40);
+      wait_core_open();
+      wait_initial_credits(60);
+
+      for (int m = 0; m < MACROS; m++)
+        writes_before[m] = orf_macro_watch_pkg::write_edges[m];
+      send_op(19, number_in_bank(19, 0), number_in_bank(19, 1), number_in_bank(19, 2));
+      send_op(19, number_in_bank(19, 3), number_in_bank(19, 4), -1);
+      cycles(2);
+      foreach (fill[e])
+        send_result(fill[e] / REGS, fill[e] % REGS, '1);
+      if (round < 2)
+        send_op(20, bank_five[0] % REGS, bank_five[1] % REGS, -1);
+      send_last(target / REGS, target % REGS, 5, target % REGS, round % 2 == 0 ? 3'b001 : 3'b100, 1'b0);
+      wait_delivered(300);
+      cycles(40);
+      for (int m = 0; m < MACROS; m++) begin
+        writes = int'(orf_macro_watch_pkg::write_edges[m] - writes_before[m]);
+        if ((m / 2) % BANKS == BANKS - 1 && writes != CACHE_ENTRIES - 1)
+          error($sformatf("dead entry %0d: %s took %0d writes for %0d dirty entries, one of them dead",
+                          CACHE_ENTRIES - 1 - round, macro_name(m), writes, CACHE_ENTRIES));
+      end
+      note($sformatf("dead entry %0d: %0d writes in the last bank 5 macro for %0d dirty entries",
+                     CACHE_ENTRIES - 1 - round, int'(orf_macro_watch_pkg::write_edges[MACROS-1] - writes_before[MACROS-1]),
+                     CACHE_ENTRIES));
+
+      kept = round % 2 == 0 ? 16'hFF00 : 16'h0F0F;
+      send_result(target / REGS, target % REGS, ~kept);
+      wait_delivered(200);
+      cycles(30);
+      reader = scheduler.direct_op(target / REGS, target % REGS, -1, -1, 1'b0);
+      reader.row_lanes[0] = kept;
+      for (int lane = 0; lane < LANES; lane++)
+        reader.row[0][lane] = old_row[32*lane +: 32];
+      scheduler.directed.push_back(reader);
+      wait_delivered(200);
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -2424,13 +2781,16 @@
   // Directed cases of the protocol models
   // --------------------------------------------------------------------------
 
-  localparam int CASE_COUNT = 20;
+  localparam int CASE_COUNT = 28;
   localparam string CASE_NAMES [CASE_COUNT] = '{
     "arrival_order", "replay_bank_sleep", "partial_read_writeback", "credit_in_reset",
     "merge_during_writeback", "exit_behind_result", "read_behind_result", "partial_lanes",
     "intake_double_dispatch", "wake_staging", "wake_four_cycles", "operand_landing",
     "intake_depth", "message_replay_sleep", "message_writeback_mask", "message_lane_mask",
-    "message_exit", "message_collector_reuse", "message_dirty_read", "message_credit"};
+    "message_exit", "message_collector_reuse", "message_dirty_read", "message_credit",
+    "final_dead_merge", "final_shared_source", "final_kill_refill", "final_release_demand",
+    "final_kill_allocation", "final_message_dead_merge", "final_message_shared_source",
+    "final_message_release_demand"};
 
   // The block returns its first credit 20 edges after the reset pin rises,
   // against two cycles in the pipeline model, so a pipeline case's cycle 0
@@ -2474,8 +2834,8 @@
         // Behind the dirty cache an exit goes without sources, because a
         // read of the result that it waits for would hold it just as long.
         bare = case_behind_cache && c.exit_op[i];
-        scheduler.directed.push_back(scheduler.direct_op(c.warp[i], bare ? -1 : c.source0[i], bare ? -1 : c.source1[i],
-                                                         bare ? -1 : c.source2[i], c.exit_op[i]));
+        send_last(c.warp[i], bare ? -1 : c.source0[i], bare ? -1 : c.source1[i], bare ? -1 : c.source2[i],
+                  c.last[i], c.exit_op[i]);
       end
       CASE_RESULT: begin
         // A result after an exit of its warp belongs to the slot's next
