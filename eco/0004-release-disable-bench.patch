Release 1.2 testbench: CTRL bit 1, release_disable, in the reference model.

The model takes the bit per operation at its acceptance edge. An operation
accepted before the edge at which the core performs the CTRL write keeps the
old setting, one accepted after it the new one, and one accepted at the third
clk edge after the reg_clk edge that samples the request may take either.
Such an operation is held to both outcomes: RELEASES may count its release
lanes or not, the earliest sleep of its banks takes its registers as released
and the latest as live, and their live flags and lanes are not judged until a
result or an exit defines them. With the bit set an operation releases
nothing. ID reads 0x0F0A0102 and CTRL bit 1 reads back.

stalls sets and clears the bit in traffic with marked operations in the
intake queue, the replay queue and the collectors, and writes CTRL with the
bit low in traffic. wb_hazard sets it after a core reset before the first
operation, and its dead entry is then written back. core_reset and regport
read CTRL in the first cycle after a core reset, which clears the bit, and
after a register port reset, which keeps it.

diff -ruN a/tb/orf_ref_pkg.sv b/tb/orf_ref_pkg.sv
--- a/tb/orf_ref_pkg.sv	2026-12-23 14:09:41.508490590 +0000
+++ b/tb/orf_ref_pkg.sv	2026-12-23 14:22:07.056750445 +0000
@@ -15,7 +15,7 @@
   localparam logic [7:0]  RELEASES_ADDRESS = 8'h07;
 
   // final revision's ID
-  localparam logic [31:0] FINAL_ID         = 32'h0F0A_0101;
+  localparam logic [31:0] FINAL_ID         = 32'h0F0A_0102;
 
   typedef logic [31:0]      word_t;
   typedef logic [LANES-1:0] lanes_t;
@@ -134,6 +134,11 @@
     int          destination;
     bit          staged;
     int          result_delay;
+
+    // release_disable as the operation was accepted: set, or either setting
+    // for one accepted at the edge that the CTRL write may be performed at
+    bit          kept;
+    bit          either;
     logic [20:0] reserved;
 
     word_t       expected [SOURCES][LANES];
@@ -156,6 +161,8 @@
       destination = -1;
       staged = 0;
       result_delay = -1;
+      kept = 0;
+      either = 0;
       reserved = '0;
       accept_cycle = 0;
       not_before = 0;
@@ -223,6 +230,12 @@
       return count;
     endfunction
 
+    // release lanes that the block acts on, its last-use bits cleared at
+    // intake while release_disable is set
+    function bit frees(input int s);
+      return release_lane(s) && !kept;
+    endfunction
+
     function string describe();
       string text;
       text = $sformatf("id %0d warp %0d reads", id, warp);
@@ -302,7 +315,7 @@
         end
       end
       for (int s = 0; s < SOURCES; s++)
-        if (op.release_lane(s))
+        if (op.frees(s))
           registers.release_register(address(op.warp, op.source[s]));
       waiting.push_back(op);
       accepted++;
@@ -513,11 +526,22 @@
     longint      exit_last [BANKS];
     bit          exit_banks [WARPS][BANKS];
 
+    // Registers that an operation accepted in the uncertain edge of a
+    // release_disable write may have kept live. The earliest sleep takes
+    // them as released and the latest as live until a result or an exit.
+    bit          maybe_live [ADDRESSES];
+    int          maybe_count [BANKS];
+    int          maybe_exits [BANKS];
+    longint      maybe_until [BANKS];
+    bit          exit_maybe [WARPS][BANKS];
+
     // last-use releases by operation id, and the release lanes that
     // RELEASES counts, by the edges of acceptance and delivery
     logic [BANKS-1:0] release_banks [int];
     longint      pending_from [int];
     int          pending_count [int];
+    bit          pending_sure [int];
+    bit          done_sure [$];
     longint      done_from [$];
     longint      done_by [$];
     int          done_count [$];
@@ -572,14 +596,19 @@
       wake_sure.delete();
       credit_order.delete();
       for (int a = 0; a < ADDRESSES; a++) begin
-        live[a]    = 0;
-        written[a] = 0;
+        live[a]       = 0;
+        written[a]    = 0;
+        maybe_live[a] = 0;
       end
-      foreach (exit_banks[w, b])
+      foreach (exit_banks[w, b]) begin
         exit_banks[w][b] = 0;
+        exit_maybe[w][b] = 0;
+      end
       release_banks.delete();
       pending_from.delete();
       pending_count.delete();
+      pending_sure.delete();
+      done_sure.delete();
       done_from.delete();
       done_by.delete();
       done_count.delete();
@@ -596,6 +625,9 @@
         exits_open[b]    = 0;
         exit_last[b]     = 0;
         uncredited[b]    = 0;
+        maybe_count[b]   = 0;
+        maybe_exits[b]   = 0;
+        maybe_until[b]   = 0;
         span_lo[b].delete();
         span_hi[b].delete();
         span_awake[b].delete();
@@ -613,7 +645,7 @@
     // First edge at which the scheduler may sleep the bank: its demand ends
     // at demand_end, and its idle count after edge e is e - idle_start.
     function longint sleep_edge(input int b, input longint demand_end, input longint idle_start,
-                                input longint ctrl_at, input longint live_at);
+                                input longint ctrl_at, input longint live_at, input longint maybe_at);
       longint candidates [$];
       longint e;
       bit     enable;
@@ -624,12 +656,16 @@
         candidates.push_back(ctrl_at);
       if (live_at < NEVER)
         candidates.push_back(live_at);
+      if (maybe_at > 0 && maybe_at < NEVER)
+        candidates.push_back(maybe_at);
       candidates.sort();
       foreach (candidates[i]) begin
         e       = candidates[i];
         enable  = e >= ctrl_at ? enable_new : enable_old;
         limit   = e >= ctrl_at ? limit_new : limit_old;
         is_live = e >= live_at ? live_count[b] != 0 : live_old[b];
+        if (e < maybe_at)
+          is_live = 1;
         if (e > demand_end && enable && (!is_live || e > idle_start + limit))
           return e;
       end
@@ -641,17 +677,19 @@
     function void settle(input int b);
       longint ctrls [2];
       longint lives [2];
+      longint maybe_at;
       longint e;
+      maybe_at = maybe_count[b] != 0 || maybe_exits[b] != 0 ? NEVER : maybe_until[b];
       ctrls = '{ctrl_lo, ctrl_hi};
       lives = '{live_lo[b], live_hi[b]};
       sleep_lo[b] = NEVER;
       sleep_hi[b] = 0;
       foreach (ctrls[j])
         foreach (lives[k]) begin
-          e = sleep_edge(b, demand_end_lo[b], idle_floor[b], ctrls[j], lives[k]);
+          e = sleep_edge(b, demand_end_lo[b], idle_floor[b], ctrls[j], lives[k], 0);
           if (e < sleep_lo[b])
             sleep_lo[b] = e;
-          e = sleep_edge(b, demand_end_hi[b], demand_end_hi[b], ctrls[j], lives[k]);
+          e = sleep_edge(b, demand_end_hi[b], demand_end_hi[b], ctrls[j], lives[k], maybe_at);
           if (e > sleep_hi[b])
             sleep_hi[b] = e;
         end
@@ -800,16 +838,21 @@
       int               a;
       int               b;
       logic [BANKS-1:0] banks;
-      if (!known || op.releases() == 0)
+      if (!known || op.kept || op.releases() == 0)
         return;
       pending_from[op.id]  = accepted;
       pending_count[op.id] = op.releases();
+      pending_sure[op.id]  = !op.either;
       banks = '0;
       for (int s = 0; s < SOURCES; s++) begin
         a = address(op.warp, op.source[s]);
         b = a % BANKS;
         if (op.release_lane(s) && live[a]) begin
           live[a] = 0;
+          if (op.either) begin
+            maybe_live[a] = 1;
+            maybe_count[b]++;
+          end
           if (!banks[b])
             exits_open[b]++;
           banks[b] = 1'b1;
@@ -831,8 +874,10 @@
       done_from.push_back(pending_from[op.id]);
       done_by.push_back(delivered);
       done_count.push_back(pending_count[op.id]);
+      done_sure.push_back(pending_sure[op.id]);
       pending_from.delete(op.id);
       pending_count.delete(op.id);
+      pending_sure.delete(op.id);
       for (int b = 0; b < BANKS; b++) begin
         if (release_banks[op.id][b]) begin
           exits_open[b]--;
@@ -863,6 +908,12 @@
       written[a] = 1;
       if (accepted + 4 > idle_floor[b])
         idle_floor[b] = accepted + 4;
+      if (maybe_live[a]) begin
+        maybe_live[a] = 0;
+        maybe_count[b]--;
+        if (accepted + 4 > maybe_until[b])
+          maybe_until[b] = accepted + 4;
+      end
       if (!live[a]) begin
         live[a] = 1;
         if (live_count[b] == 0) begin
@@ -913,6 +964,14 @@
       for (int k = 0; k < BANKS; k++)
         exit_banks[warp][k] = 0;
       for (int number = 0; number < REGS; number++) begin
+        b = address(warp, number) % BANKS;
+        if (maybe_live[address(warp, number)]) begin
+          maybe_live[address(warp, number)] = 0;
+          maybe_count[b]--;
+          if (!exit_maybe[warp][b])
+            maybe_exits[b]++;
+          exit_maybe[warp][b] = 1;
+        end
         if (live[address(warp, number)]) begin
           live[address(warp, number)] = 0;
           b = address(warp, number) % BANKS;
@@ -934,6 +993,12 @@
       if (!known)
         return;
       for (int b = 0; b < BANKS; b++) begin
+        if (exit_maybe[warp][b]) begin
+          exit_maybe[warp][b] = 0;
+          maybe_exits[b]--;
+          if (delivered > maybe_until[b])
+            maybe_until[b] = delivered;
+        end
         if (exit_banks[warp][b]) begin
           exit_banks[warp][b] = 0;
           exits_open[b]--;
@@ -1022,6 +1087,8 @@
       if (!known)
         return 1;
       for (int b = 0; b < BANKS; b++) begin
+        if (live_count[b] == 0 && (maybe_count[b] != 0 || maybe_exits[b] != 0 || maybe_until[b] + 2 > first))
+          continue;
         if (live_hi[b] != NEVER && live_hi[b] + 2 <= first) begin
           expected = live_count[b] != 0;
           live_judged++;
@@ -1046,7 +1113,7 @@
       low  = 0;
       high = 0;
       foreach (done_count[i]) begin
-        if (done_by[i] + 2 <= first)
+        if (done_sure[i] && done_by[i] + 2 <= first)
           low += done_count[i];
         if (done_from[i] + 5 <= last)
           high += done_count[i];
@@ -1110,20 +1177,90 @@
   // --------------------------------------------------------------------------
 
   class orf_regport_model;
-    localparam logic [31:0] CTRL_FIELDS   = 32'h0000_FF01;
+    localparam logic [31:0] CTRL_FIELDS   = 32'h0000_FF03;
     localparam logic [31:0] STATUS_FIELDS = 32'h003F_013F;
 
     logic [31:0] ctrl;
     logic [31:0] scratch;
     string       message;
 
+    // release_disable by the edge at which the intake accepts an operation.
+    // An operation accepted before the edge at which the core performs the
+    // CTRL write keeps the old setting, and one accepted after it the new
+    // one. That edge is the third or fourth clk edge after the reg_clk edge
+    // that samples the request, so an operation accepted at the third may
+    // take either. A write held across a core reset is performed at some
+    // edge before its acknowledge.
+    bit          disable_old;
+    bit          disable_new;
+    longint      switch_lo;
+    longint      switch_hi;
+    bit          writing;
+    bit          across_reset;
+
     function new();
+      writing = 0;
       core_reset();
     endfunction
 
     function void core_reset();
       ctrl = CTRL_RESET;
       scratch = '0;
+      disable_old = CTRL_RESET[1];
+      if (writing) begin
+        across_reset = 1;
+        switch_lo    = 0;
+        switch_hi    = NEVER;
+      end
+      else begin
+        disable_new = CTRL_RESET[1];
+        switch_lo   = 0;
+        switch_hi   = 0;
+      end
+    endfunction
+
+    function void release_begin(input logic [31:0] value);
+      disable_old  = disable_new;
+      disable_new  = value[1];
+      switch_lo    = NEVER;
+      switch_hi    = NEVER;
+      writing      = 1;
+      across_reset = 0;
+    endfunction
+
+    function void release_sampled(input longint edge_now);
+      if (!writing || across_reset || switch_lo != NEVER)
+        return;
+      switch_lo = edge_now + 3;
+      switch_hi = edge_now + 3;
+    endfunction
+
+    function void release_end(input longint acknowledged);
+      writing = 0;
+      if (switch_lo == NEVER)
+        switch_lo = 0;
+      if (switch_hi == NEVER)
+        switch_hi = acknowledged;
+    endfunction
+
+    // A write abandoned before its request was sampled never happened. The
+    // bench abandons no CTRL write later than that.
+    function void release_abandon();
+      writing = 0;
+      if (switch_lo == NEVER) begin
+        disable_new = disable_old;
+        switch_lo   = 0;
+        switch_hi   = 0;
+      end
+    endfunction
+
+    // 1 set, 0 clear, -1 either
+    function int release_setting(input longint accepted);
+      if (accepted < switch_lo)
+        return disable_old;
+      if (accepted > switch_hi)
+        return disable_new;
+      return disable_old == disable_new ? int'(disable_old) : -1;
     endfunction
 
     function bit sleep_enable();
diff -ruN a/tb/orf_tb.sv b/tb/orf_tb.sv
--- a/tb/orf_tb.sv	2026-12-23 14:09:41.509215239 +0000
+++ b/tb/orf_tb.sv	2026-12-23 14:11:48.089065072 +0000
@@ -214,6 +214,9 @@
   longint      same_edge_reads     = 0;
   int          exits_right_after   = 0;
   int          exits_accepted      = 0;
+  int          release_setting     = 0;
+  longint      ops_kept            = 0;
+  longint      ops_either          = 0;
   longint      last_result_cycle [WARPS];
   longint      results_since_reset = 0;
   longint      last_result_index [WARPS];
@@ -430,6 +433,13 @@
                             op.warp, scheduler.owed[op.warp]));
           if (accepted_address >= 0 && op.reads(accepted_address))
             same_edge_reads++;
+          release_setting = regmodel.release_setting(cycle);
+          op.kept   = release_setting == 1;
+          op.either = release_setting < 0;
+          if (op.releases() != 0) begin
+            ops_kept   += op.kept;
+            ops_either += op.either;
+          end
           board.accept(op, registers, cycle);
           bank_states.op_accepted(op, cycle);
           if (op.exit_op)
@@ -1236,16 +1246,22 @@
     rp_wdata = wdata;
     rp_req   = 1'b1;
     access_start = cycle;
-    if (write && word_address == RP_CTRL)
+    if (write && word_address == RP_CTRL) begin
       bank_states.ctrl_begin(wdata, cycle);
+      regmodel.release_begin(wdata);
+    end
 
     waited = 0;
     forever begin
       @(posedge reg_clk or negedge reg_rst_n);
       if (!reg_rst_n) begin
         rp_req = 1'b0;
+        if (write && word_address == RP_CTRL)
+          regmodel.release_abandon();
         return;
       end
+      if (waited == 0 && write && word_address == RP_CTRL)
+        regmodel.release_sampled(cycle);
       if (rp_ack === 1'b1)
         break;
       waited++;
@@ -1258,8 +1274,10 @@
     rdata = rp_rdata;
     done  = 1'b1;
     access_end = cycle;
-    if (write && word_address == RP_CTRL)
+    if (write && word_address == RP_CTRL) begin
       bank_states.ctrl_end(cycle);
+      regmodel.release_end(cycle);
+    end
 
     @(negedge reg_clk);
     rp_req = 1'b0;
@@ -1548,6 +1566,7 @@
     note($sformatf("bank states: %0d STATUS bits and %0d exact WAKES reads judged, %0d macro cycles held quiet, %0d macro clock starts",
                    bank_states.status_judged, bank_states.wakes_judged, quiet_checks, macro_starts));
     note($sformatf("releases: %0d live flags and %0d exact RELEASES reads judged", bank_states.live_judged, bank_states.releases_judged));
+    note($sformatf("release_disable: %0d operations with last-use bits accepted with it set, %0d at the edge of a CTRL write", ops_kept, ops_either));
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -1751,6 +1770,48 @@
     if (op_refused == 0)
       error("op_ready never fell although opd_ready was held low for up to 60 cycles");
     note($sformatf("op_ready low on %0d offered cycles", op_refused));
+
+    release_switching();
+  endtask
+
+  // release_disable set and cleared in traffic with last-use bits. In every
+  // second write opd_ready is held low from the request to the acknowledge,
+  // so that marked operations accepted before the write wait in the intake
+  // queue and the collectors when it is performed. In the others one
+  // operation is offered in three cycles and the idle limit is 0, so banks
+  // sleep between reads and marked operations wait in the replay queue.
+  // The third write keeps the bit low, and releases must go on after it.
+  task automatic release_switching();
+    logic [31:0] controls [12];
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+
+    controls = '{32'h0000_0203, 32'h0000_0001, 32'h0000_FF01, 32'h0000_0003,
+                 32'h0000_0201, 32'h0000_0003, 32'h0000_0201, 32'h0000_0003,
+                 32'h0000_0201, 32'h0000_0003, 32'h0000_0203, 32'h0000_0001};
+    scheduler.last_rate = 4;
+    stall_percent = 10;
+    stall_min     = 1;
+    stall_max     = 4;
+    foreach (controls[k]) begin
+      ready_forced_low        = k % 2 == 0;
+      scheduler.offer_percent = k % 2 == 0 ? 100 : 30;
+      write_register(RP_CTRL, controls[k]);
+      ready_forced_low        = 1'b0;
+      cycles(random.between(20, 60));
+      read_releases();
+      if (k == 2) begin
+        read_register(RELEASES_ADDRESS, count_before);
+        cycles(150);
+        read_register(RELEASES_ADDRESS, count_after);
+        if (count_after == count_before)
+          error($sformatf("RELEASES stayed at %0d after a CTRL write of %08h, release on last read stopped", count_after, controls[k]));
+      end
+      cycles(random.between(40, 120));
+    end
+    scheduler.offer_percent = 100;
+    scheduler.last_rate     = 8;
+    check_register(RP_CTRL);
   endtask
 
   // --------------------------------------------------------------------------
@@ -2422,6 +2483,34 @@
     cycles(500);
     drain(3000);
     check_counters();
+
+    release_disable_reset();
+  endtask
+
+  // release_disable set in traffic with last-use bits, then a core reset,
+  // which must clear it. CTRL is read in the first cycle after the reset,
+  // and the traffic that follows releases again.
+  task automatic release_disable_reset();
+    logic [31:0] data;
+    bit          done;
+
+    scheduler.warp_mask = 24'h00000F;
+    scheduler.enabled   = 1'b1;
+    write_register(RP_CTRL, 32'h0000_2003);
+    cycles(300);
+    read_releases();
+    core_reset(12);
+    wait_core_open();
+    rp_access(1'b0, RP_CTRL, '0, 1'b1, data, done);
+    if (!done)
+      error("CTRL read after core reset did not complete");
+    else if (data[1] !== 1'b0 || !regmodel.check_read(RP_CTRL, data))
+      error($sformatf("CTRL reads %08h in the first cycle after a core reset, expected %08h", data, CTRL_RESET));
+    wait_initial_credits(40);
+    warm_up(0, 4);
+    cycles(400);
+    drain(3000);
+    check_counters();
   endtask
 
   // --------------------------------------------------------------------------
@@ -2530,6 +2619,25 @@
       error(bank_states.message);
     read_status(awake, intake_empty);
 
+    // release_disable set in traffic stays set through a register port
+    // reset, read in the first reg_clk cycle after it
+    write_register(RP_CTRL, 32'h0000_0403);
+    cycles(100);
+    #0.4;
+    reg_rst_n = 1'b0;
+    repeat (4) @(posedge reg_clk);
+    #5.1;
+    reg_rst_n = 1'b1;
+    wait_reg_open();
+    rp_access(1'b0, RP_CTRL, '0, 1'b1, data, done);
+    if (!done)
+      error("CTRL read in the first reg_clk cycle after reset did not complete");
+    else if (data[1] !== 1'b1 || !regmodel.check_read(RP_CTRL, data))
+      error($sformatf("CTRL reads %08h in the first reg_clk cycle after a register port reset, expected %08h", data, regmodel.ctrl));
+    cycles(150);
+    read_releases();
+    write_register(RP_CTRL, 32'h0000_0401);
+
     cycles(200);
     drain(3000);
     check_counters();
@@ -2603,7 +2711,7 @@
   task automatic test_regport();
     logic [7:0]  unlisted [11];
     logic [31:0] patterns [8];
-    logic [31:0] controls [5];
+    logic [31:0] controls [7];
     logic [31:0] data;
     logic [31:0] awake_first;
     logic [5:0]  awake;
@@ -2612,7 +2720,8 @@
     unlisted = '{8'h17, 8'h08, 8'h0E, 8'h16, 8'h26, 8'h46, 8'h7F, 8'h80, 8'h86, 8'hC6, 8'hFF};
     patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
                  32'h0000_8001, 32'h0080_0000, 32'h8000_0000, 32'h0F0F_F0F0};
-    controls = '{32'h0000_0000, 32'h0000_FF01, 32'h0000_AA00, 32'h0000_5501, 32'hFFFF_FFFF};
+    controls = '{32'h0000_0000, 32'h0000_FF01, 32'h0000_AA00, 32'h0000_5501, 32'hFFFF_FFFF,
+                 32'h0000_0002, 32'h0000_FF03};
 
     start_up();
 
@@ -3216,6 +3325,11 @@
   // its slot for one cycle more, while the older operation reads the bank 4
   // register that has just moved into the cache. Source 1 reads stale data
   // from the bank if the entry dies at the grant of source 0.
+  //
+  // A sixth round sets release_disable after the core reset, before the
+  // first operation. The last read then releases nothing, so all eight
+  // entries are written back, RELEASES stays 0, and the read from the bank
+  // returns every lane.
   task automatic dead_writeback();
     int                     bank_five [$];
     int                     fill [CACHE_ENTRIES];
@@ -3223,18 +3337,21 @@
     int                     position;
     int                     spare;
     int                     writes;
+    int                     expected;
     logic [RESULT_BITS-1:0] old_row;
     int unsigned            writes_before [MACROS];
     lanes_t                 kept;
     orf_operation           reader;
     orf_result              result;
+    logic [5:0]             awake;
+    bit                     intake_empty;
 
     for (int a = 20 * REGS; a < 21 * REGS; a++)
       if (a % BANKS == BANKS - 1)
         bank_five.push_back(a);
     target = 21 * REGS + 11;
 
-    for (int round = 0; round < 5; round++) begin
+    for (int round = 0; round < 6; round++) begin
       spare    = 0;
       position = CACHE_ENTRIES - 1 - round % 4;
       foreach (fill[e]) begin
@@ -3257,6 +3374,8 @@
       core_reset(40);
       wait_core_open();
       wait_initial_credits(60);
+      if (round == 5)
+        write_register(RP_CTRL, CTRL_RESET | 32'h2);
 
       for (int m = 0; m < MACROS; m++)
         writes_before[m] = orf_macro_watch_pkg::write_edges[m];
@@ -3275,11 +3394,13 @@
         send_last(target / REGS, target % REGS, 5, target % REGS, round % 2 == 0 ? 3'b001 : 3'b100, 1'b0);
       wait_delivered(300);
       cycles(40);
+      expected = round == 5 ? CACHE_ENTRIES : CACHE_ENTRIES - 1;
       for (int m = 0; m < MACROS; m++) begin
         writes = int'(orf_macro_watch_pkg::write_edges[m] - writes_before[m]);
-        if ((m / 2) % BANKS == BANKS - 1 && writes != CACHE_ENTRIES - 1)
-          error($sformatf("dead entry %0d: %s took %0d writes for %0d dirty entries, one of them dead",
-                          position, macro_name(m), writes, CACHE_ENTRIES));
+        if ((m / 2) % BANKS == BANKS - 1 && writes != expected)
+          error($sformatf("dead entry %0d: %s took %0d writes for %0d dirty entries, %0d expected%s",
+                          position, macro_name(m), writes, CACHE_ENTRIES, expected,
+                          round == 5 ? " with release_disable set" : ""));
       end
       note($sformatf("dead entry %0d: %0d writes in the last bank 5 macro for %0d dirty entries",
                      position, int'(orf_macro_watch_pkg::write_edges[MACROS-1] - writes_before[MACROS-1]),
@@ -3296,6 +3417,8 @@
       scheduler.directed.push_back(reader);
       wait_delivered(200);
     end
+    expect_read(RELEASES_ADDRESS, '0, "RELEASES after a last read with release_disable set");
+    read_status(awake, intake_empty);
   endtask
 
   // --------------------------------------------------------------------------
