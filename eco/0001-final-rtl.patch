Final revision RTL: each register is released on its last read.

The scheduler marks last-use sources at allocation, sends one release lane per
register to the top's live table and drops the register's cache entry once its
last read has been granted. The register port adds RELEASES and the live flags
in STATUS, and ID reads 0x0F0A0101. The releases of a cycle are counted
before the top registers them for RELEASES. The live table words' clock gates
also open for the release lanes, decoded beside the top's release registers.

--- a/rtl/orf.sv
+++ b/rtl/orf.sv
@@ -68,6 +68,10 @@
   logic                                  iq_pop_q;
   logic                                  rel_exit_valid_q;
   logic [WARP_W-1:0]                     rel_exit_warp_q;
+  logic [SOURCES-1:0]                    rel_last_valid_q;
+  logic [SOURCES*ADDR_W-1:0]             rel_last_addr_q;
+  logic [1:0]                            rel_count;
+  logic [1:0]                            rel_count_q;
   logic                                  hint_valid_q;
   logic [WARP_W-1:0]                     hint_warp_q;
   logic [DELAY_W-1:0]                    hint_delay_q;
@@ -238,6 +242,19 @@
   always_comb begin
     for (int w = 0; w < WARPS; w++) begin
       rel_warp_hit[w] = sched_rel_exit_valid && sched_rel_exit_warp == WARP_W'(w);
+      for (int s = 0; s < SOURCES; s++) begin
+        rel_warp_hit[w] |= sched_rel_last_valid[s]
+                           && sched_rel_last_addr[ADDR_W*s + REG_W +: WARP_W] == WARP_W'(w);
+      end
+    end
+  end
+
+  // Releases of one cycle, counted ahead of their own register so that
+  // the register port's RELEASES sum starts from a flop beside it
+  always_comb begin
+    rel_count = '0;
+    for (int s = 0; s < SOURCES; s++) begin
+      rel_count = rel_count + 2'(sched_rel_last_valid[s]);
     end
   end
 
@@ -245,6 +262,8 @@
     if (!core_rst_n) begin
       iq_pop_q         <= 1'b0;
       rel_exit_valid_q <= 1'b0;
+      rel_last_valid_q <= '0;
+      rel_count_q      <= '0;
       rel_warp_hit_q   <= '0;
       hint_valid_q     <= 1'b0;
       stat_replay_q    <= 1'b0;
@@ -252,6 +271,8 @@
     end else begin
       iq_pop_q         <= sched_iq_pop;
       rel_exit_valid_q <= sched_rel_exit_valid;
+      rel_last_valid_q <= sched_rel_last_valid;
+      rel_count_q      <= rel_count;
       rel_warp_hit_q   <= rel_warp_hit;
       hint_valid_q     <= sched_hint_valid;
       stat_replay_q    <= sched_stat_replay;
@@ -261,6 +282,7 @@
 
   always_ff @(posedge clk) begin
     rel_exit_warp_q <= sched_rel_exit_warp;
+    rel_last_addr_q <= sched_rel_last_addr;
     hint_warp_q     <= sched_hint_warp;
     hint_delay_q    <= sched_hint_delay;
     stat_awake_q    <= sched_stat_awake;
@@ -316,8 +338,6 @@
   // Live table
   // --------------------------------------------------------------------------
 
-  // The base revision releases registers at exit only, so the single-bit
-  // release inputs are tied off and the scheduler's rel_last outputs unread.
   orf_live_table u_live (
     .clk           (clk),
     .rst_n         (core_rst_n),
@@ -329,8 +349,8 @@
     .set_reg       (rtag_reg_q),
     .exit_valid    (rel_exit_valid_q),
     .exit_warp     (rel_exit_warp_q),
-    .last_valid    ('0),
-    .last_addr     ('0),
+    .last_valid    (rel_last_valid_q),
+    .last_addr     (rel_last_addr_q),
     .live_any      (live_any)
   );
 
@@ -360,9 +380,11 @@
     .rst_n            (core_rst_n),
     .status_awake     (stat_awake_q),
     .status_empty     (intake_empty),
+    .status_live      (live_any),
     .count_op         (ordy_pop_q),
     .count_replay     (stat_replay_q),
     .count_wake       (stat_wake_q),
+    .count_release    (rel_count_q),
     .cfg_sleep_enable (cfg_sleep_enable),
     .cfg_idle_limit   (cfg_idle_limit),
     .reg_clk          (reg_clk),
@@ -408,8 +430,7 @@
   // Unused bits
   // --------------------------------------------------------------------------
 
-  assign unused_top_bits = ^{res_tag[39:TAG_LANES_LSB + LANES], scan_in[CHAINS],
-                             sched_rel_last_valid, sched_rel_last_addr, sched_stat_op};
+  assign unused_top_bits = ^{res_tag[39:TAG_LANES_LSB + LANES], scan_in[CHAINS], sched_stat_op};
 
   // --------------------------------------------------------------------------
   // Checks
--- a/rtl/orf_arbiter.sv
+++ b/rtl/orf_arbiter.sv
@@ -25,6 +25,7 @@
   input  logic [COLL_W-1:0]                    alloc_coll,
   input  logic [WARP_W-1:0]                    alloc_warp,
   input  logic [SOURCES-1:0]                   alloc_src_valid,
+  input  logic [SOURCES-1:0]                   alloc_src_mark,
   input  logic [SOURCES-1:0][REG_W-1:0]        alloc_src_reg,
   input  logic [SOURCES-1:0][BANK_W-1:0]       alloc_src_bank,
   input  logic [SOURCES-1:0][ROW_W-1:0]        alloc_src_row,
@@ -38,7 +39,8 @@
   output logic [COLL_W-1:0]                    crd_coll,
   output logic [SRC_W-1:0]                     crd_src,
   output logic [NUM_COLLECTORS-1:0]            done,
-  output logic [BANKS-1:0]                     bank_demand
+  output logic [BANKS-1:0]                     bank_demand,
+  output logic [CACHE_ENTRIES-1:0]             kill
 );
 
   localparam int SLOTS = NUM_COLLECTORS * SOURCES;
@@ -52,6 +54,7 @@
   // the grant cycle only combines registered bits.
   logic [SLOTS-1:0]                        pending_q;
   logic [NUM_COLLECTORS-1:0]               free_q;
+  logic [SLOTS-1:0]                        mark_q;
   logic [SLOTS-1:0][ADDR_W-1:0]            addr_q;
   logic [SLOTS-1:0][BANKS-1:0]             bank_q;
   logic [SLOTS-1:0][ROW_W-1:0]             row_q;
@@ -302,12 +305,43 @@
   end
 
   // --------------------------------------------------------------------------
+  // Dead cache entries
+  // --------------------------------------------------------------------------
+
+  // An entry dies when a marked slot that reads its address is granted and
+  // no slot, the new collector's included, waits for that address after
+  // this cycle's grants. The kill register leaves the late grants off the
+  // directory update, which applies the kill one cycle later. An entry
+  // filled in this cycle takes a new register, so its kill is dropped.
+  logic [CACHE_ENTRIES-1:0]                last_read;
+  logic [CACHE_ENTRIES-1:0]                still_read;
+  logic [CACHE_ENTRIES-1:0]                kill_next;
+  logic [CACHE_ENTRIES-1:0]                kill_q;
+
+  always_comb begin
+    last_read  = '0;
+    still_read = '0;
+    for (int i = 0; i < SLOTS; i++) begin
+      last_read  |= entry_match_q[i] & {CACHE_ENTRIES{mark_q[i] && (bank_grant[i] || cache_grant[i])}};
+      still_read |= entry_match_q[i] & {CACHE_ENTRIES{pending_q[i] && !bank_grant[i] && !cache_grant[i]}};
+    end
+    for (int s = 0; s < SOURCES; s++) begin
+      last_read  |= new_entry_match[s] & {CACHE_ENTRIES{alloc_src_mark[s] && (new_bank_grant[s] || new_cache_grant[s])}};
+      still_read |= new_entry_match[s] & {CACHE_ENTRIES{new_left[s]}};
+    end
+    kill_next = last_read & ~still_read & entry_valid & ~fill_entry;
+  end
+
+  assign kill = kill_q;
+
+  // --------------------------------------------------------------------------
   // Control state
   // --------------------------------------------------------------------------
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending_q <= '0;
+      kill_q    <= '0;
       drain_q   <= '0;
       for (int c = 0; c < NUM_COLLECTORS; c++) begin
         for (int d = 0; d < NUM_COLLECTORS; d++) begin
@@ -316,6 +350,7 @@
       end
     end else begin
       pending_q <= pending_next;
+      kill_q    <= kill_next;
       for (int c = 0; c < NUM_COLLECTORS; c++) begin
         if (done[c]) begin
           drain_q[c] <= 2'd2;
@@ -372,8 +407,8 @@
   logic [NUM_COLLECTORS-1:0]               collector_enable;
   logic [NUM_COLLECTORS-1:0]               collector_clk;
 
-  assign collector_load   = alloc_here;
-  assign collector_enable = free_q;
+  assign collector_load   = alloc_here | {NUM_COLLECTORS{!rst_n}};
+  assign collector_enable = free_q | {NUM_COLLECTORS{!rst_n}};
 
   for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_collector
     orf_reg_gate u_gate (
@@ -386,16 +421,23 @@
     logic [SOURCES-1:0][ADDR_W-1:0] addr;
     logic [SOURCES-1:0][BANKS-1:0]  bank;
     logic [SOURCES-1:0][ROW_W-1:0]  row;
+    logic [SOURCES-1:0]             mark;
 
     always_ff @(posedge collector_clk[c]) begin
       addr <= new_addr;
       bank <= new_bank;
       row  <= alloc_src_row;
+      if (!rst_n) begin
+        mark <= '0;
+      end else begin
+        mark <= alloc_src_mark;
+      end
     end
 
     assign addr_q[c * SOURCES +: SOURCES] = addr;
     assign bank_q[c * SOURCES +: SOURCES] = bank;
     assign row_q[c * SOURCES +: SOURCES]  = row;
+    assign mark_q[c * SOURCES +: SOURCES] = mark;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/orf_cache_directory.sv
+++ b/rtl/orf_cache_directory.sv
@@ -15,6 +15,7 @@
   input  logic [BANKS-1:0]                     awake,
   input  logic                                 touch_valid,
   input  logic [ENTRY_W-1:0]                   touch_entry,
+  input  logic [CACHE_ENTRIES-1:0]             kill,
   output logic [CACHE_ENTRIES-1:0]             entry_valid,
   output logic [CACHE_ENTRIES-1:0][ADDR_W-1:0] entry_addr,
   output logic [CACHE_ENTRIES-1:0]             entry_full,
@@ -58,6 +59,7 @@
   logic [CACHE_ENTRIES-1:0]                    touch_onehot;
   logic [CACHE_ENTRIES-1:0]                    wb_candidate;
   logic [CACHE_ENTRIES-1:0]                    wb_onehot;
+  logic [CACHE_ENTRIES-1:0]                    valid_next;
   logic [CACHE_ENTRIES-1:0]                    dirty_next;
   logic [CACHE_ENTRIES-1:0][BANKS-1:0]         bank_next;
   logic [BANKS-1:0]                            dirty_banks_next;
@@ -130,10 +132,11 @@
   // Write-back choice
   // --------------------------------------------------------------------------
 
-  // Lowest dirty entry with its bank awake
+  // Lowest dirty entry with its bank awake. An entry that dies in this
+  // cycle skips its write-back, and its bank keeps the older row.
   always_comb begin
     for (int e = 0; e < CACHE_ENTRIES; e++) begin
-      wb_candidate[e] = valid_q[e] && dirty_q[e] && |(bank_q[e] & awake);
+      wb_candidate[e] = valid_q[e] && dirty_q[e] && !kill[e] && |(bank_q[e] & awake);
     end
     for (int e = 0; e < CACHE_ENTRIES; e++) begin
       wb_onehot[e] = wb_candidate[e];
@@ -167,12 +170,15 @@
   // --------------------------------------------------------------------------
 
   // A result that hits the entry under write-back keeps it dirty, because
-  // the write-back has read the cache before that result lands. The banks
-  // of dirty entries are registered from the next state.
+  // the write-back has read the cache before that result lands. A dead
+  // entry is invalid and clean from the next edge unless a result takes it
+  // in this cycle. The banks of dirty entries are registered from the next
+  // state.
   always_comb begin
+    valid_next       = (valid_q & ~kill) | target;
     dirty_banks_next = '0;
     for (int e = 0; e < CACHE_ENTRIES; e++) begin
-      dirty_next[e]     = target[e] || (dirty_q[e] && !wb_onehot[e]);
+      dirty_next[e]     = target[e] || (dirty_q[e] && !wb_onehot[e] && !kill[e]);
       bank_next[e]      = fill_entry[e] ? head_bank : bank_q[e];
       dirty_banks_next |= bank_next[e] & {BANKS{dirty_next[e]}};
     end
@@ -238,7 +244,7 @@
       end
     end else begin
       older_q <= older_next;
-      valid_q <= valid_q | target;
+      valid_q <= valid_next;
       dirty_q <= dirty_next;
     end
   end
@@ -281,6 +287,8 @@
         else $error("cache fill without a victim");
       assert (!(|(fill_entry & valid_q & dirty_q)))
         else $error("dirty entry chosen as victim");
+      assert (!(head_valid && |(hit_onehot & kill)))
+        else $error("result to a register whose cache entry dies");
     end
   end
 
--- a/rtl/orf_intake.sv
+++ b/rtl/orf_intake.sv
@@ -22,8 +22,8 @@
   localparam int COUNT_W    = $clog2(INTAKE_DEPTH + 1);
   localparam int SRC_STRIDE = OP_SRC1_LSB - OP_SRC0_LSB;
 
-  // A slot holds the scheduler's entry less the last-use bits, which the
-  // base revision ties off
+  // A slot holds the scheduler's entry less the last-use bits, which have
+  // registers of their own
   typedef struct packed {
     logic [ID_W-1:0]                id;
     logic                           exit_op;
@@ -39,6 +39,7 @@
   logic [WARP_W-1:0]                op_warp;
   logic [SOURCES-1:0][REG_W-1:0]    op_src_reg;
   logic [SOURCES-1:0]               op_src_valid;
+  logic [SOURCES-1:0]               op_last;
   logic                             op_exit;
   logic [ID_W-1:0]                  op_id;
   slot_t                            entry;
@@ -46,6 +47,7 @@
   logic [INTAKE_DEPTH-1:0]          slot_load;
   logic [INTAKE_DEPTH-1:0]          slot_enable;
   logic [INTAKE_DEPTH-1:0]          slot_clk;
+  logic [SOURCES-1:0]               slot_last [INTAKE_DEPTH];
   iq_entry_t [INTAKE_DEPTH-1:0]     slot_out;
   logic [INTAKE_DEPTH-1:0]          slot_valid_next;
   logic [SLOT_W-1:0]                tail;
@@ -76,11 +78,12 @@
       op_src_reg[s]   <= op_data[OP_SRC0_LSB + SRC_STRIDE*s +: REG_W];
       op_src_valid[s] <= op_data[OP_SRC0_LSB + SRC_STRIDE*s + REG_W];
     end
+    op_last <= op_data[OP_LAST_LSB +: SOURCES];
     op_exit <= op_data[OP_EXIT_BIT];
     op_id   <= op_data[OP_ID_LSB +: ID_W];
   end
 
-  assign unused_op_bits = ^{op_data[63:OP_ID_LSB + ID_W], op_data[OP_LAST_LSB +: SOURCES]};
+  assign unused_op_bits = ^op_data[63:OP_ID_LSB + ID_W];
 
   // --------------------------------------------------------------------------
   // Queue entry
@@ -123,6 +126,17 @@
     assign slot[k] = contents;
   end
 
+  // The last-use bits keep their hold multiplexer on clk. The
+  // release_disable metal change moves every load of op_last behind its
+  // clearing gate, and it takes only logic cells as those loads.
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < INTAKE_DEPTH; k++) begin
+      if (slot_load[k]) begin
+        slot_last[k] <= op_last;
+      end
+    end
+  end
+
   // The tail with one bit a slot, so that each slot's gate enable is one
   // gate from flip-flops
   always_ff @(posedge clk) begin
@@ -162,7 +176,7 @@
     for (int k = 0; k < INTAKE_DEPTH; k++) begin
       slot_out[k].id        = slot[k].id;
       slot_out[k].exit_op   = slot[k].exit_op;
-      slot_out[k].last_use  = '0;
+      slot_out[k].last_use  = slot_last[k];
       slot_out[k].src_row   = slot[k].src_row;
       slot_out[k].src_bank  = slot[k].src_bank;
       slot_out[k].src_reg   = slot[k].src_reg;
--- a/rtl/orf_live_table.sv
+++ b/rtl/orf_live_table.sv
@@ -22,16 +22,18 @@
 
   localparam int ENTRIES = WARPS * REGS;
 
-  logic [WARPS-1:0]   set_warp_hit;
-  logic [REGS-1:0]    set_reg_hit;
-  logic [WARPS-1:0]   exit_hit;
-  logic [ENTRIES-1:0] last_hit;
-  logic [ENTRIES-1:0] live;
-  logic [ENTRIES-1:0] live_next;
-  logic [WARPS-1:0]   live_load;
-  logic [WARPS-1:0]   live_enable;
-  logic [WARPS-1:0]   live_clk;
-  logic [BANKS-1:0]   any_next;
+  logic [WARPS-1:0]                set_warp_hit;
+  logic [REGS-1:0]                 set_reg_hit;
+  logic [WARPS-1:0]                exit_hit;
+  logic [SOURCES-1:0][WARPS-1:0]   last_warp_hit;
+  logic [SOURCES-1:0][REGS-1:0]    last_reg_hit;
+  logic [ENTRIES-1:0]              last_hit;
+  logic [ENTRIES-1:0]              live;
+  logic [ENTRIES-1:0]              live_next;
+  logic [WARPS-1:0]                live_load;
+  logic [WARPS-1:0]                live_enable;
+  logic [WARPS-1:0]                live_clk;
+  logic [BANKS-1:0]                any_next;
 
   // --------------------------------------------------------------------------
   // Decode
@@ -45,10 +47,22 @@
     for (int r = 0; r < REGS; r++) begin
       set_reg_hit[r] = (set_reg == REG_W'(r));
     end
-    for (int a = 0; a < ENTRIES; a++) begin
-      last_hit[a] = 1'b0;
+  end
+
+  // Last-use release lanes
+  always_comb begin
+    for (int s = 0; s < SOURCES; s++) begin
+      for (int w = 0; w < WARPS; w++) begin
+        last_warp_hit[s][w] = last_valid[s] && last_addr[ADDR_W*s + REG_W +: WARP_W] == WARP_W'(w);
+      end
+      for (int r = 0; r < REGS; r++) begin
+        last_reg_hit[s][r] = (last_addr[ADDR_W*s +: REG_W] == REG_W'(r));
+      end
+    end
+    for (int w = 0; w < WARPS; w++) begin
+      last_hit[REGS*w +: REGS] = '0;
       for (int s = 0; s < SOURCES; s++) begin
-        last_hit[a] = last_hit[a] || (last_valid[s] && last_addr[ADDR_W*s +: ADDR_W] == ADDR_W'(a));
+        last_hit[REGS*w +: REGS] |= last_reg_hit[s] & {REGS{last_warp_hit[s][w]}};
       end
     end
   end
@@ -59,7 +73,9 @@
 
   // A set beats a clear of the same bit in one cycle. Every result of a
   // released warp was accepted before its exit, so a result meeting the
-  // release belongs to the slot's next warp.
+  // release belongs to the slot's next warp. A result meeting a last-use
+  // release of its register breaks the interface and keeps the bit set,
+  // which costs power only.
   always_comb begin
     for (int w = 0; w < WARPS; w++) begin
       for (int r = 0; r < REGS; r++) begin
@@ -128,6 +144,12 @@
   exit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !exit_valid || exit_warp < WARP_W'(WARPS))
     else $error("released warp %0d out of range", exit_warp);
 
+  for (genvar s = 0; s < SOURCES; s++) begin : g_last_check
+    last_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                                 !last_valid[s] || last_addr[ADDR_W*s + REG_W +: WARP_W] < WARP_W'(WARPS))
+      else $error("released register of warp %0d out of range", last_addr[ADDR_W*s + REG_W +: WARP_W]);
+  end
+
   always_ff @(posedge clk) begin
     for (int w = 0; w < WARPS; w++) begin
       if (live_load[w] || !rst_n) begin
--- a/rtl/orf_regport.sv
+++ b/rtl/orf_regport.sv
@@ -5,25 +5,32 @@
 module orf_regport
   import orf_pkg::*;
 (
-  input  logic             clk,
-  input  logic             rst_n,
-  input  logic [BANKS-1:0] status_awake,
-  input  logic             status_empty,
-  input  logic             count_op,
-  input  logic             count_replay,
-  input  logic             count_wake,
-  output logic             cfg_sleep_enable,
-  output logic [7:0]       cfg_idle_limit,
-  input  logic             reg_clk,
-  input  logic             reg_rst_n,
-  input  logic             rp_req,
-  input  logic             rp_write,
-  input  logic [7:0]       rp_addr,
-  input  logic [31:0]      rp_wdata,
-  output logic             rp_ack,
-  output logic [31:0]      rp_rdata
+  input  logic               clk,
+  input  logic               rst_n,
+  input  logic [BANKS-1:0]   status_awake,
+  input  logic               status_empty,
+  input  logic [BANKS-1:0]   status_live,
+  input  logic               count_op,
+  input  logic               count_replay,
+  input  logic               count_wake,
+  input  logic [1:0]         count_release,
+  output logic               cfg_sleep_enable,
+  output logic [7:0]         cfg_idle_limit,
+  input  logic               reg_clk,
+  input  logic               reg_rst_n,
+  input  logic               rp_req,
+  input  logic               rp_write,
+  input  logic [7:0]         rp_addr,
+  input  logic [31:0]        rp_wdata,
+  output logic               rp_ack,
+  output logic [31:0]        rp_rdata
 );
 
+  // The final revision's register map lives here, so that the package that
+  // the slice shares stays as the base has it
+  localparam logic [7:0]  RP_RELEASES = 8'h07;
+  localparam logic [31:0] FINAL_ID    = 32'h0F0A_0101;
+
   logic        port_req;
   logic        port_req_held;
   logic        port_armed;
@@ -46,6 +53,7 @@
   logic [31:0] ops_count;
   logic [31:0] replay_count;
   logic [31:0] wake_count;
+  logic [31:0] release_count;
 
   // --------------------------------------------------------------------------
   // Port side request
@@ -136,14 +144,15 @@
 
   always_comb begin
     case (port_addr)
-      RP_ID:      read_value = ORF_ID;
-      RP_CTRL:    read_value = {16'b0, cfg_idle_limit, 7'b0, cfg_sleep_enable};
-      RP_STATUS:  read_value = {23'b0, status_empty, 2'b0, status_awake};
-      RP_OPS:     read_value = ops_count;
-      RP_REPLAYS: read_value = replay_count;
-      RP_WAKES:   read_value = wake_count;
-      RP_SCRATCH: read_value = scratch;
-      default:    read_value = '0;
+      RP_ID:       read_value = FINAL_ID;
+      RP_CTRL:     read_value = {16'b0, cfg_idle_limit, 7'b0, cfg_sleep_enable};
+      RP_STATUS:   read_value = {10'b0, status_live, 7'b0, status_empty, 2'b0, status_awake};
+      RP_OPS:      read_value = ops_count;
+      RP_REPLAYS:  read_value = replay_count;
+      RP_WAKES:    read_value = wake_count;
+      RP_SCRATCH:  read_value = scratch;
+      RP_RELEASES: read_value = release_count;
+      default:     read_value = '0;
     endcase
   end
 
@@ -182,13 +191,15 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ops_count    <= '0;
-      replay_count <= '0;
-      wake_count   <= '0;
+      ops_count     <= '0;
+      replay_count  <= '0;
+      wake_count    <= '0;
+      release_count <= '0;
     end else begin
-      ops_count    <= ops_count + 32'(count_op);
-      replay_count <= replay_count + 32'(count_replay);
-      wake_count   <= wake_count + 32'(count_wake);
+      ops_count     <= ops_count + 32'(count_op);
+      replay_count  <= replay_count + 32'(count_replay);
+      wake_count    <= wake_count + 32'(count_wake);
+      release_count <= release_count + 32'(count_release);
     end
   end
 
--- a/rtl/orf_sched.sv
+++ b/rtl/orf_sched.sv
@@ -87,11 +87,8 @@
     rtag_lanes_q <= rtag_lanes;
   end
 
-  // Scan chains are stitched in layout. Single register release belongs to
-  // the final revision.
-  assign scan_out       = '0;
-  assign rel_last_valid = '0;
-  assign rel_last_addr  = '0;
+  // Scan chains are stitched in layout
+  assign scan_out = '0;
 
   // ==========================================================================
   // Units
@@ -143,10 +140,9 @@
   logic [NUM_COLLECTORS-1:0]            alloc_collector;
   logic [COLL_W-1:0]                    alloc_coll;
   logic [OUT_W-1:0]                     alloc_out;
-  // Last-use bits are read in the final revision only
-  /* verilator lint_off UNUSEDSIGNAL */
   iq_entry_t                            alloc_op;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic [SOURCES-1:0]                   alloc_mark;
+  logic [SOURCES-1:0]                   alloc_release;
   logic                                 intake_pop;
   logic                                 replay_push;
   logic                                 replay_pop;
@@ -164,6 +160,7 @@
   logic [SRC_W-1:0]                     crd_src;
   logic [NUM_COLLECTORS-1:0]            done;
   logic [BANKS-1:0]                     slot_demand;
+  logic [CACHE_ENTRIES-1:0]             kill;
 
   // Bank power
   logic [BANKS-1:0]                     awake;
@@ -241,6 +238,7 @@
     .awake              (awake),
     .touch_valid        (cmd_q[0].crd_valid),
     .touch_entry        (cmd_q[0].crd_entry),
+    .kill               (kill),
     .entry_valid        (entry_valid),
     .entry_addr         (entry_addr),
     .entry_full         (entry_full),
@@ -309,6 +307,7 @@
     .alloc_coll   (alloc_coll),
     .alloc_warp         (alloc_op.warp),
     .alloc_src_valid    (alloc_op.src_valid),
+    .alloc_src_mark     (alloc_mark),
     .alloc_src_reg      (alloc_op.src_reg),
     .alloc_src_bank     (alloc_op.src_bank),
     .alloc_src_row      (alloc_op.src_row),
@@ -322,7 +321,8 @@
     .crd_coll           (crd_coll),
     .crd_src            (crd_src),
     .done               (done),
-    .bank_demand        (slot_demand)
+    .bank_demand        (slot_demand),
+    .kill               (kill)
   );
 
   orf_wake_predictor u_predictor (
@@ -360,6 +360,30 @@
   );
 
   // ==========================================================================
+  // Release on last read
+  // ==========================================================================
+
+  // A valid source is marked when any valid source naming its register has
+  // the last-use bit. The lowest source naming a register carries its
+  // release lane, so each register is released once.
+  always_comb begin
+    for (int s = 0; s < SOURCES; s++) begin
+      alloc_mark[s]    = 1'b0;
+      alloc_release[s] = alloc_op.src_valid[s];
+      for (int t = 0; t < SOURCES; t++) begin
+        if (alloc_op.src_valid[t] && alloc_op.src_reg[t] == alloc_op.src_reg[s]) begin
+          alloc_mark[s] = alloc_mark[s] || alloc_op.last_use[t];
+          if (t < s) begin
+            alloc_release[s] = 1'b0;
+          end
+        end
+      end
+      alloc_mark[s]    = alloc_mark[s] && alloc_op.src_valid[s];
+      alloc_release[s] = alloc_release[s] && alloc_mark[s] && alloc_valid;
+    end
+  end
+
+  // ==========================================================================
   // Command words
   // ==========================================================================
 
@@ -418,23 +442,26 @@
   // Output registers
   // ==========================================================================
 
-  logic                  iq_pop_q;
-  logic                  cred_return_q;
-  logic                  rel_exit_valid_q;
-  logic [WARP_W-1:0]     rel_exit_warp_q;
-  logic                  hint_valid_q;
-  logic [WARP_W-1:0]     hint_warp_q;
-  logic [DELAY_W-1:0]    hint_delay_q;
-  logic [BANKS-1:0]      stat_awake_q;
-  logic                  stat_op_q;
-  logic                  stat_replay_q;
-  logic                  stat_wake_q;
+  logic                      iq_pop_q;
+  logic                      cred_return_q;
+  logic                      rel_exit_valid_q;
+  logic [WARP_W-1:0]         rel_exit_warp_q;
+  logic [SOURCES-1:0]        rel_last_valid_q;
+  logic [SOURCES*ADDR_W-1:0] rel_last_addr_q;
+  logic                      hint_valid_q;
+  logic [WARP_W-1:0]         hint_warp_q;
+  logic [DELAY_W-1:0]        hint_delay_q;
+  logic [BANKS-1:0]          stat_awake_q;
+  logic                      stat_op_q;
+  logic                      stat_replay_q;
+  logic                      stat_wake_q;
 
   always_ff @(posedge clk) begin
     if (!reset_n_q) begin
       iq_pop_q         <= 1'b0;
       cred_return_q    <= 1'b0;
       rel_exit_valid_q <= 1'b0;
+      rel_last_valid_q <= '0;
       hint_valid_q     <= 1'b0;
       stat_awake_q     <= '0;
       stat_op_q        <= 1'b0;
@@ -444,6 +471,7 @@
       iq_pop_q         <= intake_pop;
       cred_return_q    <= res_valid;
       rel_exit_valid_q <= alloc_valid && alloc_op.exit_op;
+      rel_last_valid_q <= alloc_release;
       hint_valid_q     <= replay_push;
       stat_awake_q     <= awake;
       stat_op_q        <= alloc_valid;
@@ -456,6 +484,9 @@
   // is unknown after reset.
   always_ff @(posedge clk) begin
     rel_exit_warp_q <= alloc_op.warp & {WARP_W{alloc_valid && alloc_op.exit_op}};
+    for (int s = 0; s < SOURCES; s++) begin
+      rel_last_addr_q[ADDR_W*s +: ADDR_W] <= {alloc_op.warp, alloc_op.src_reg[s]} & {ADDR_W{alloc_release[s]}};
+    end
     hint_warp_q     <= intake_op.warp & {WARP_W{replay_push}};
     hint_delay_q    <= replay_hint_delay & {DELAY_W{replay_push}};
   end
@@ -464,6 +495,8 @@
   assign cred_return    = cred_return_q;
   assign rel_exit_valid = rel_exit_valid_q;
   assign rel_exit_warp  = rel_exit_warp_q;
+  assign rel_last_valid = rel_last_valid_q;
+  assign rel_last_addr  = rel_last_addr_q;
   assign hint_valid     = hint_valid_q;
   assign hint_warp      = hint_warp_q;
   assign hint_delay     = hint_delay_q;
