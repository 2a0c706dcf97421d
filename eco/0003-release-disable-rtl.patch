Release 1.2 RTL: CTRL bit 1, release_disable, turns off release on last read.

While release_disable is set, the intake writes every operation into its queue
with the last-use bits cleared, so registers are released at warp exit only,
as in the base, no cache entry dies and RELEASES does not count. The bit
resets to 0 with the core reset and reads back in CTRL. ID reads 0x0F0A0102.

--- a/rtl/orf.sv
+++ b/rtl/orf.sv
@@ -96,6 +96,7 @@
   logic [2:0]                            iq_head;
   logic [BANKS-1:0]                      live_any;
   logic                                  cfg_sleep_enable;
+  logic                                  cfg_release_disable;
   logic [7:0]                            cfg_idle_limit;
   logic                                  credit_pulse;
   logic                                  port_ack;
@@ -321,17 +322,18 @@
   // --------------------------------------------------------------------------
 
   orf_intake u_intake (
-    .clk      (clk),
-    .rst_n    (core_rst_n),
-    .scan_en  (scan_en),
-    .op_valid (op_valid),
-    .op_data  (op_data),
-    .op_ready (intake_ready),
-    .iq_valid (iq_valid),
-    .iq_data  (iq_data),
-    .iq_head  (iq_head),
-    .iq_pop   (iq_pop_q),
-    .empty    (intake_empty)
+    .clk                 (clk),
+    .rst_n               (core_rst_n),
+    .scan_en             (scan_en),
+    .op_valid            (op_valid),
+    .op_data             (op_data),
+    .op_ready            (intake_ready),
+    .iq_valid            (iq_valid),
+    .iq_data             (iq_data),
+    .iq_head             (iq_head),
+    .iq_pop              (iq_pop_q),
+    .cfg_release_disable (cfg_release_disable),
+    .empty               (intake_empty)
   );
 
   // --------------------------------------------------------------------------
@@ -376,25 +378,26 @@
   // flip-flop from that register's clock leaf (design review of the
   // register clock gating, J1).
   orf_regport u_regport (
-    .clk              (clk),
-    .rst_n            (core_rst_n),
-    .status_awake     (stat_awake_q),
-    .status_empty     (intake_empty),
-    .status_live      (live_any),
-    .count_op         (ordy_pop_q),
-    .count_replay     (stat_replay_q),
-    .count_wake       (stat_wake_q),
-    .count_release    (rel_count_q),
-    .cfg_sleep_enable (cfg_sleep_enable),
-    .cfg_idle_limit   (cfg_idle_limit),
-    .reg_clk          (reg_clk),
-    .reg_rst_n        (port_rst_n),
-    .rp_req           (rp_req),
-    .rp_write         (rp_write),
-    .rp_addr          (rp_addr),
-    .rp_wdata         (rp_wdata),
-    .rp_ack           (port_ack),
-    .rp_rdata         (rp_rdata)
+    .clk                 (clk),
+    .rst_n               (core_rst_n),
+    .status_awake        (stat_awake_q),
+    .status_empty        (intake_empty),
+    .status_live         (live_any),
+    .count_op            (ordy_pop_q),
+    .count_replay        (stat_replay_q),
+    .count_wake          (stat_wake_q),
+    .count_release       (rel_count_q),
+    .cfg_sleep_enable    (cfg_sleep_enable),
+    .cfg_release_disable (cfg_release_disable),
+    .cfg_idle_limit      (cfg_idle_limit),
+    .reg_clk             (reg_clk),
+    .reg_rst_n           (port_rst_n),
+    .rp_req              (rp_req),
+    .rp_write            (rp_write),
+    .rp_addr             (rp_addr),
+    .rp_wdata            (rp_wdata),
+    .rp_ack              (port_ack),
+    .rp_rdata            (rp_rdata)
   );
 
   // --------------------------------------------------------------------------
--- a/rtl/orf_intake.sv
+++ b/rtl/orf_intake.sv
@@ -15,6 +15,7 @@
   output logic [INTAKE_DEPTH*IQ_W-1:0] iq_data,
   output logic [2:0]                   iq_head,
   input  logic                         iq_pop,
+  input  logic                         cfg_release_disable,
   output logic                         empty
 );
 
@@ -132,7 +133,9 @@
   always_ff @(posedge clk) begin
     for (int k = 0; k < INTAKE_DEPTH; k++) begin
       if (slot_load[k]) begin
-        slot_last[k] <= op_last;
+        // Cleared as the slot is written, one edge after acceptance, so an
+        // operation accepted before a CTRL write keeps the old setting.
+        slot_last[k] <= op_last & ~{SOURCES{cfg_release_disable}};
       end
     end
   end
--- a/rtl/orf_regport.sv
+++ b/rtl/orf_regport.sv
@@ -15,6 +15,7 @@
   input  logic               count_wake,
   input  logic [1:0]         count_release,
   output logic               cfg_sleep_enable,
+  output logic               cfg_release_disable,
   output logic [7:0]         cfg_idle_limit,
   input  logic               reg_clk,
   input  logic               reg_rst_n,
@@ -29,7 +30,7 @@
   // The final revision's register map lives here, so that the package that
   // the slice shares stays as the base has it
   localparam logic [7:0]  RP_RELEASES = 8'h07;
-  localparam logic [31:0] FINAL_ID    = 32'h0F0A_0101;
+  localparam logic [31:0] FINAL_ID    = 32'h0F0A_0102;
 
   logic        port_req;
   logic        port_req_held;
@@ -145,7 +146,7 @@
   always_comb begin
     case (port_addr)
       RP_ID:       read_value = FINAL_ID;
-      RP_CTRL:     read_value = {16'b0, cfg_idle_limit, 7'b0, cfg_sleep_enable};
+      RP_CTRL:     read_value = {16'b0, cfg_idle_limit, 6'b0, cfg_release_disable, cfg_sleep_enable};
       RP_STATUS:   read_value = {10'b0, status_live, 7'b0, status_empty, 2'b0, status_awake};
       RP_OPS:      read_value = ops_count;
       RP_REPLAYS:  read_value = replay_count;
@@ -169,11 +170,13 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cfg_sleep_enable <= CTRL_RESET[0];
-      cfg_idle_limit   <= CTRL_RESET[15:8];
+      cfg_sleep_enable    <= CTRL_RESET[0];
+      cfg_release_disable <= CTRL_RESET[1];
+      cfg_idle_limit      <= CTRL_RESET[15:8];
     end else if (write_access && port_addr == RP_CTRL) begin
-      cfg_sleep_enable <= port_wdata[0];
-      cfg_idle_limit   <= port_wdata[15:8];
+      cfg_sleep_enable    <= port_wdata[0];
+      cfg_release_disable <= port_wdata[1];
+      cfg_idle_limit      <= port_wdata[15:8];
     end
   end
 
