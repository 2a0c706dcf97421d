diff -ruN a/tb/orf_ref_pkg.sv b/tb/orf_ref_pkg.sv
--- a/tb/orf_ref_pkg.sv	2026-12-23 14:23:42.411773901 +0000
+++ b/tb/orf_ref_pkg.sv	2026-12-23 14:23:42.414101595 +0000
@@ -14,6 +14,9 @@
   // RELEASES of the final revision, 0 in the base
   localparam logic [7:0]  RELEASES_ADDRESS = 8'h07;
 
+  // final revision's ID
+  localparam logic [31:0] FINAL_ID         = 32'h0F0A_0101;
+
   typedef logic [31:0]      word_t;
   typedef logic [LANES-1:0] lanes_t;
 
@@ -98,6 +101,11 @@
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
@@ -133,6 +141,11 @@
     word_t       later [SOURCES][LANES];
     lanes_t      later_valid [SOURCES];
 
+    // lanes that must still hold an older bank row, for a dead entry whose
+    // write-back was skipped
+    word_t       row [SOURCES][LANES];
+    lanes_t      row_lanes [SOURCES];
+
     longint      accept_cycle;
     longint      not_before;
 
@@ -152,6 +165,7 @@
         last_use[s] = 0;
         known[s] = '0;
         later_valid[s] = '0;
+        row_lanes[s] = '0;
       end
     endfunction
 
@@ -287,6 +301,9 @@
             op.expected[s][lane] = registers.value[a][lane];
         end
       end
+      for (int s = 0; s < SOURCES; s++)
+        if (op.release_lane(s))
+          registers.release_register(address(op.warp, op.source[s]));
       waiting.push_back(op);
       accepted++;
     endfunction
@@ -379,6 +396,11 @@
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
@@ -491,6 +513,15 @@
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
@@ -503,6 +534,8 @@
     bit          known;
     bit          in_reset;
     int          status_judged;
+    int          live_judged;
+    int          releases_judged;
     int          wakes_judged;
     int          wakes_low;
     int          wakes_high;
@@ -512,6 +545,8 @@
       known    = 0;
       in_reset = 0;
       status_judged = 0;
+      live_judged   = 0;
+      releases_judged = 0;
       wakes_judged  = 0;
       for (int b = 0; b < BANKS; b++) begin
         phase[b] = BANK_BUSY;
@@ -542,6 +577,12 @@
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
@@ -733,6 +774,7 @@
       foreach (named[b])
         if (named[b])
           demand(b, accepted);
+      release_accepted(op, accepted);
     endfunction
 
     // Reads are granted three edges after acceptance at the earliest and
@@ -749,6 +791,59 @@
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
@@ -919,6 +1014,53 @@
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
@@ -969,7 +1111,7 @@
 
   class orf_regport_model;
     localparam logic [31:0] CTRL_FIELDS   = 32'h0000_FF01;
-    localparam logic [31:0] STATUS_FIELDS = 32'h0000_013F;
+    localparam logic [31:0] STATUS_FIELDS = 32'h003F_013F;
 
     logic [31:0] ctrl;
     logic [31:0] scratch;
@@ -1007,8 +1149,8 @@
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
@@ -1020,7 +1162,7 @@
           if ((data & ~STATUS_FIELDS) != '0)
             message = $sformatf("STATUS reads %08h, unused bits set", data);
         end
-        RP_OPS, RP_REPLAYS, RP_WAKES: ;
+        RP_OPS, RP_REPLAYS, RP_WAKES, RELEASES_ADDRESS: ;
         RP_SCRATCH: begin
           if (data != scratch)
             message = $sformatf("SCRATCH reads %08h, expected %08h", data, scratch);
diff -ruN a/tb/orf_stim_pkg.sv b/tb/orf_stim_pkg.sv
--- a/tb/orf_stim_pkg.sv	2026-12-23 14:23:42.411825357 +0000
+++ b/tb/orf_stim_pkg.sv	2026-12-23 14:23:42.417471123 +0000
@@ -625,7 +625,7 @@
   // --------------------------------------------------------------------------
 
   typedef enum {CASE_SENDER_HOLD, CASE_SENDER_RELEASE, CASE_OP, CASE_RESULT, CASE_READY_LOW,
-                CASE_DRAIN, CASE_DRAIN_ALL, CASE_END} case_event_t;
+                CASE_DRAIN, CASE_DRAIN_ALL, CASE_END, CASE_WB_HELD} case_event_t;
 
   // Events in file order. A pipeline case counts clk cycles from the end
   // of the core reset, a message case numbers the steps of its arrivals.
@@ -641,6 +641,7 @@
     int          source1 [$];
     int          source2 [$];
     bit          exit_op [$];
+    logic [SOURCES-1:0] last [$];
     int          number [$];
     lanes_t      lanes [$];
     int          value [$];
@@ -705,6 +706,7 @@
       source1.push_back(-1);
       source2.push_back(-1);
       exit_op.push_back(0);
+      last.push_back('0);
       number.push_back(0);
       lanes.push_back('0);
       value.push_back(0);
@@ -721,6 +723,7 @@
       int    count;
       int    picked [SOURCES];
       logic [15:0] mask;
+      logic [SOURCES-1:0] marks;
       string list;
 
       digits = 0;
@@ -747,6 +750,13 @@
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
@@ -772,6 +782,9 @@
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
--- a/tb/orf_tb.sv	2026-12-23 14:23:42.411911198 +0000
+++ b/tb/orf_tb.sv	2026-12-23 14:23:42.419451747 +0000
@@ -113,7 +113,7 @@
   real    period_ns = 1.25;
   int     seed      = 1;
   string  test_name = "workload";
-  int     run_limit = 40000;
+  int     run_limit = 60000;
 
   // Both clocks keep their phase while held low, so a held clock resumes
   // on its own grid.
@@ -250,6 +250,7 @@
   bit          ack_forbidden       = 1'b0;
   longint      access_start        = 0;
   longint      access_end          = 0;
+  logic [5:0]  status_live         = '0;
 
   // hints and deliveries seen by directed steps
   int          hint_warps [$];
@@ -1337,8 +1338,18 @@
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
@@ -1421,6 +1432,15 @@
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
@@ -1506,6 +1526,7 @@
     read_register(RP_OPS, ops);
     if (ops != 32'(ops_since_reset))
       error($sformatf("OPS reads %0d, %0d operand sets delivered since core reset", ops, ops_since_reset));
+    read_releases();
   endtask
 
   task automatic finish_run();
@@ -1516,6 +1537,7 @@
     cycles(40);
     read_status(awake, intake_empty);
     read_wakes(wakes);
+    read_releases();
     if (sender.credits != RESULT_DEPTH)
       error($sformatf("sender holds %0d credits with the block idle, expected %0d", sender.credits, RESULT_DEPTH));
     if (board.waiting.size() != 0)
@@ -1525,6 +1547,7 @@
                    board.passes, board.later_matches, same_edge_reads, latency_max));
     note($sformatf("bank states: %0d STATUS bits and %0d exact WAKES reads judged, %0d macro cycles held quiet, %0d macro clock starts",
                    bank_states.status_judged, bank_states.wakes_judged, quiet_checks, macro_starts));
+    note($sformatf("releases: %0d live flags and %0d exact RELEASES reads judged", bank_states.live_judged, bank_states.releases_judged));
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -1707,6 +1730,7 @@
     scheduler.warp_mask       = 24'h000FFF;
     scheduler.valid_percent   = 90;
     scheduler.partial_percent = 10;
+    scheduler.last_rate       = 8;
     scheduler.enabled         = 1'b1;
 
     stall_percent = 15;
@@ -1894,6 +1918,66 @@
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
@@ -2046,8 +2130,10 @@
     scheduler.register_span   = 8;
     scheduler.partial_percent = 70;
     scheduler.valid_percent   = 90;
+    scheduler.last_rate       = 6;
     scheduler.enabled         = 1'b1;
     cycles(800);
+    scheduler.last_rate       = 0;
 
     // two partial writes to one register, read at once and after eviction
     for (int k = 0; k < 12; k++) begin
@@ -2093,9 +2179,42 @@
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
@@ -2108,6 +2227,7 @@
     write_register(RP_CTRL, 32'h0000_FF01);
     warm_up(0, 6);
     scheduler.warp_mask = 24'h00003F;
+    scheduler.last_rate = 8;
     scheduler.enabled   = 1'b1;
     cycles(300);
 
@@ -2145,6 +2265,36 @@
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
@@ -2201,6 +2351,8 @@
     logic [31:0] value;
     logic [31:0] data;
     logic [31:0] unused;
+    logic [5:0]  awake;
+    bit          intake_empty;
     bit          done;
     bit          finished;
 
@@ -2210,6 +2362,7 @@
     write_register(RP_SCRATCH, 32'h1234_5678);
     scheduler.warp_mask       = 24'h0000FF;
     scheduler.partial_percent = 20;
+    scheduler.last_rate       = 8;
     scheduler.enabled         = 1'b1;
     stall_percent = 5;
     stall_min     = 1;
@@ -2253,6 +2406,7 @@
     cycles(30);
     core_reset(10);
     ready_forced_low = 1'b0;
+    send_last(3, 9, -1, 9, 3'b100, 1'b0);
     wait_core_open();
     rp_access(1'b0, RP_SCRATCH, '0, 1'b1, data, done);
     if (!done)
@@ -2261,6 +2415,8 @@
       error($sformatf("SCRATCH reads %08h after core reset, expected 0", data));
     if (first_accept_since == 0 || first_accept_since > 7)
       error($sformatf("first operation after core reset not accepted in time (edge %0d after release)", first_accept_since));
+    read_releases();
+    read_status(awake, intake_empty);
     wait_initial_credits(40);
     warm_up(0, 4);
     cycles(500);
@@ -2277,6 +2433,8 @@
     logic [31:0] new_value;
     logic [31:0] data;
     logic [31:0] unused;
+    logic [5:0]  awake;
+    bit          intake_empty;
     bit          done;
     bit          finished;
 
@@ -2284,6 +2442,7 @@
     scheduler.results_on      = 1'b1;
     scheduler.warp_mask       = 24'h00003F;
     scheduler.partial_percent = 20;
+    scheduler.last_rate       = 8;
     scheduler.enabled         = 1'b1;
     old_value = random.word();
     write_register(RP_SCRATCH, old_value);
@@ -2336,7 +2495,7 @@
     reg_rst_n = 1'b1;
     wait_reg_open();
     rp_access(1'b0, RP_ID, '0, 1'b1, data, done);
-    if (!done || data !== ORF_ID)
+    if (!done || data !== FINAL_ID)
       error($sformatf("ID read in the first reg_clk cycle after reset gave %08h", data));
 
     // reset while idle, then a write in the first cycle
@@ -2355,9 +2514,26 @@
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
@@ -2368,6 +2544,7 @@
     start_up();
     warm_up(0, 4);
     scheduler.valid_percent = 70;
+    scheduler.last_rate     = 8;
     scheduler.enabled       = 1'b1;
     cycles(1200);
 
@@ -2387,6 +2564,42 @@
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
@@ -2396,7 +2609,7 @@
     logic [5:0]  awake;
     bit          intake_empty;
 
-    unlisted = '{8'h07, 8'h08, 8'h0E, 8'h16, 8'h26, 8'h46, 8'h7F, 8'h80, 8'h86, 8'hC6, 8'hFF};
+    unlisted = '{8'h17, 8'h08, 8'h0E, 8'h16, 8'h26, 8'h46, 8'h7F, 8'h80, 8'h86, 8'hC6, 8'hFF};
     patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
                  32'h0000_8001, 32'h0080_0000, 32'h8000_0000, 32'h0F0F_F0F0};
     controls = '{32'h0000_0000, 32'h0000_FF01, 32'h0000_AA00, 32'h0000_5501, 32'hFFFF_FFFF};
@@ -2411,6 +2624,7 @@
     expect_read(RP_OPS, '0, "OPS after reset");
     expect_read(RP_REPLAYS, '0, "REPLAYS after reset");
     expect_read(RP_WAKES, '0, "WAKES after reset");
+    expect_read(RELEASES_ADDRESS, '0, "RELEASES after reset");
     foreach (unlisted[i])
       check_register(unlisted[i]);
 
@@ -2421,6 +2635,8 @@
     write_register(RP_OPS, random.word());
     write_register(RP_REPLAYS, random.word());
     write_register(RP_WAKES, random.word());
+    write_register(RELEASES_ADDRESS, random.word());
+    expect_read(RELEASES_ADDRESS, '0, "RELEASES after a write");
     expect_read(RP_STATUS, 32'h0000_0100, "STATUS after a write");
     expect_read(RP_OPS, '0, "OPS after a write");
     expect_read(RP_REPLAYS, '0, "REPLAYS after a write");
@@ -2448,10 +2664,15 @@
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
@@ -2626,6 +2847,43 @@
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
@@ -2695,6 +2953,8 @@
         cold_op(warp, random.below(REGS), random.below(REGS), random.below(REGS));
     end
 
+    replayed_last_use();
+
     // A result's bank and three banks of an operation named in or near one
     // cycle, then an operation on a fifth bank. With an idle limit of 0 the
     // written bank sleeps as soon as it is written back.
@@ -2925,6 +3185,117 @@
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
+  //
+  // A fifth round, with the register in entry 7, reads it on sources 0 and 1
+  // of an operation in collector 2, the bit on source 1. A third read of
+  // bank 4 keeps collector 0 busy, and the older operation in collector 1
+  // reads two entries and a register of bank 4 whose result waits in the
+  // result buffer behind one more result. Source 0 loses the cache port in
+  // its allocation cycle, is granted in the next, and source 1 then waits in
+  // its slot for one cycle more, while the older operation reads the bank 4
+  // register that has just moved into the cache. Source 1 reads stale data
+  // from the bank if the entry dies at the grant of source 0.
+  task automatic dead_writeback();
+    int                     bank_five [$];
+    int                     fill [CACHE_ENTRIES];
+    int                     target;
+    int                     position;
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
+    for (int round = 0; round < 5; round++) begin
+      spare    = 0;
+      position = CACHE_ENTRIES - 1 - round % 4;
+      foreach (fill[e]) begin
+        if (e == 0) begin
+          fill[e] = 21 * REGS + 5;
+        end
+        else if (e == position) begin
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
+      send_op(19, number_in_bank(19, 3), number_in_bank(19, 4), round == 4 ? number_in_bank(19, 4) + BANKS : -1);
+      cycles(2);
+      foreach (fill[e])
+        send_result(fill[e] / REGS, fill[e] % REGS, '1);
+      for (int k = 0; k < 2 && round == 4; k++)
+        send_result(k == 0 ? 22 : 20, number_in_bank(k == 0 ? 22 : 20, 3 + k), '1);
+      if (round < 2 || round == 4)
+        send_op(20, bank_five[0] % REGS, bank_five[1] % REGS, round == 4 ? number_in_bank(20, 4) : -1);
+      if (round == 4)
+        send_last(target / REGS, target % REGS, target % REGS, -1, 3'b010, 1'b0);
+      else
+        send_last(target / REGS, target % REGS, 5, target % REGS, round % 2 == 0 ? 3'b001 : 3'b100, 1'b0);
+      wait_delivered(300);
+      cycles(40);
+      for (int m = 0; m < MACROS; m++) begin
+        writes = int'(orf_macro_watch_pkg::write_edges[m] - writes_before[m]);
+        if ((m / 2) % BANKS == BANKS - 1 && writes != CACHE_ENTRIES - 1)
+          error($sformatf("dead entry %0d: %s took %0d writes for %0d dirty entries, one of them dead",
+                          position, macro_name(m), writes, CACHE_ENTRIES));
+      end
+      note($sformatf("dead entry %0d: %0d writes in the last bank 5 macro for %0d dirty entries",
+                     position, int'(orf_macro_watch_pkg::write_edges[MACROS-1] - writes_before[MACROS-1]),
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
@@ -3000,13 +3371,16 @@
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
@@ -3050,8 +3424,8 @@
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
