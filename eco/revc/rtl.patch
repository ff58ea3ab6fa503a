--- a/rtl/elder_l2if.sv
+++ b/rtl/elder_l2if.sv
@@ -122,9 +122,11 @@
   logic               packet_gather;
   logic [6:0]         packet_watermark;
   logic [THREADS-1:0] packet_disable;
+  logic               packet_granule;
   logic [THREADS-1:0] gather_ok;
   logic [6:0]         watermark;
   logic [THREADS-1:0] close_thread;
+  logic               inv_granule;
 
   // STORE QUEUE
   logic               store_queue_free;
@@ -271,9 +273,11 @@
     .packet_gather    (packet_gather),
     .packet_watermark (packet_watermark),
     .packet_disable   (packet_disable),
+    .packet_granule   (packet_granule),
     .gather_ok    (gather_ok),
     .watermark    (watermark),
-    .close_thread (close_thread)
+    .close_thread (close_thread),
+    .inv_granule  (inv_granule)
   );
 
   // RESERVATIONS
@@ -289,6 +293,7 @@
     .stage_line   (check_line),
     .inv_valid    (inv_valid),
     .inv_addr     (inv_addr),
+    .inv_granule  (inv_granule),
     .stcx_pass    (stcx_pass_check)
   );
 
@@ -503,6 +508,7 @@
     .packet_gather    (packet_gather),
     .packet_watermark (packet_watermark),
     .packet_disable   (packet_disable),
+    .packet_granule   (packet_granule),
     .live            (live),
     .orphan          (orphan),
     .lost            (lost),
--- a/rtl/l2if_config.sv
+++ b/rtl/l2if_config.sv
@@ -10,14 +10,17 @@
   input  logic               packet_gather,       // data[0]
   input  logic [6:0]         packet_watermark,    // data[14:8]
   input  logic [THREADS-1:0] packet_disable,      // data[19:16]
+  input  logic               packet_granule,      // data[24]
   output logic [THREADS-1:0] gather_ok,     // per thread, from flops
   output logic [6:0]         watermark,     // clamped to SQ_DEPTH
-  output logic [THREADS-1:0] close_thread   // open entries of these threads close now
+  output logic [THREADS-1:0] close_thread,  // open entries of these threads close now
+  output logic               inv_granule    // back-invalidates cover the 128-byte line
 );
 
   logic               gather_enable_q;
   logic [6:0]         watermark_q;
   logic [THREADS-1:0] thread_disable_q;
+  logic               inv_granule_q;
   logic [THREADS-1:0] new_disable;
 
   assign new_disable = packet_disable | {THREADS{!packet_gather}};
@@ -27,15 +30,18 @@
       gather_enable_q  <= 1'b1;
       watermark_q      <= 7'd32;
       thread_disable_q <= '0;
+      inv_granule_q    <= 1'b0;
     end else if (packet) begin
       gather_enable_q  <= packet_gather;
       watermark_q      <= (packet_watermark > 7'(SQ_DEPTH)) ? 7'(SQ_DEPTH) : packet_watermark;
       thread_disable_q <= packet_disable;
+      inv_granule_q    <= packet_granule;
     end
   end
 
   assign gather_ok    = {THREADS{gather_enable_q}} & ~thread_disable_q;
   assign watermark    = watermark_q;
   assign close_thread = {THREADS{packet}} & new_disable;
+  assign inv_granule  = inv_granule_q;
 
 endmodule
--- a/rtl/l2if_reservation.sv
+++ b/rtl/l2if_reservation.sv
@@ -13,6 +13,7 @@
   input  logic [LINE_W-1:0] stage_line,
   input  logic              inv_valid,
   input  logic [LINE_W-1:0] inv_addr,
+  input  logic              inv_granule,
   output logic              stcx_pass
 );
 
@@ -27,14 +28,19 @@
   logic               store_like;
 
   // CHECK
-  assign inv_stage = inv_valid && inv_addr == stage_line;
+  // With inv_granule set, bit 0 of the invalidate's line is taken from the line it is
+  // compared with, so that an invalidate of either half matches.
+
+  assign inv_stage = inv_valid
+                  && {inv_addr[LINE_W-1:1], inv_granule ? stage_line[0] : inv_addr[0]} == stage_line;
   assign stcx_pass = valid_q[stage_thread] && line_match[stage_thread] && !inv_stage;
   assign store_like = enter_store || (enter_stcx && stcx_pass);
 
   // THREADS
   for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
     assign line_match[thread] = line_q[thread] == stage_line;
-    assign inv_match[thread]  = inv_valid && line_q[thread] == inv_addr;
+    assign inv_match[thread]  = inv_valid
+                             && line_q[thread] == {inv_addr[LINE_W-1:1], inv_granule ? line_q[thread][0] : inv_addr[0]};
 
     assign set[thread] = enter_load && stage_larx && stage_thread == 2'(thread);
     assign clear[thread] = (store_like && stage_thread != 2'(thread) && line_match[thread])
--- a/rtl/l2if_return_path.sv
+++ b/rtl/l2if_return_path.sv
@@ -24,6 +24,7 @@
   output logic               packet_gather,
   output logic [6:0]         packet_watermark,
   output logic [THREADS-1:0] packet_disable,
+  output logic               packet_granule,
 
   // OWED WORK
   input  logic [TAGS-1:0]    live,
@@ -143,6 +144,7 @@
   assign packet_gather    = data_q[0];
   assign packet_watermark = data_q[14:8];
   assign packet_disable   = data_q[19:16];
+  assign packet_granule   = data_q[24];
 
   // LOAD LINE SRAMS
   // Row 4*tag+beat. The third SRAM keeps the check bits of both halves in its low 16 bits.
