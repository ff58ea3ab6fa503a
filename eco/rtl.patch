diff --git a/rtl/elder_l2if.sv b/rtl/elder_l2if.sv
index 89336bf..643b0de 100644
--- a/rtl/elder_l2if.sv
+++ b/rtl/elder_l2if.sv
@@ -133,6 +133,7 @@ module elder_l2if #(
   logic [INDEX_W-1:0] retire_index;
   logic               store_ready;
   logic               store_grant;
+  logic               store_sent;
   logic [COUNT_W-1:0] unsent;
   logic [GRAN_W-1:0]  drain_granule;
   logic               drain_sync;
@@ -303,6 +304,7 @@ module elder_l2if #(
   ) u_store_queue (
     .clk              (l2_clk),
     .reset            (l2_reset),
+    .core_reset       (core_reset_l2_late),
     .scan_en          (scan_en),
     .enter_load       (enter_load),
     .enter_store      (enter_store),
@@ -329,6 +331,7 @@ module elder_l2if #(
     .store_block      (store_block),
     .store_pop        (store_pop),
     .grant            (store_grant),
+    .drain_moved      (store_sent),
     .ready            (store_ready),
     .unsent           (unsent),
     .drain_granule    (drain_granule),
@@ -396,6 +399,7 @@ module elder_l2if #(
     .unsent        (unsent),
     .watermark     (watermark),
     .store_grant   (store_grant),
+    .store_sent    (store_sent),
     .drain_granule (drain_granule),
     .drain_sync    (drain_sync),
     .drain_data    (drain_data),
diff --git a/rtl/l2if_arbiter.sv b/rtl/l2if_arbiter.sv
index 39d5453..327b7f7 100644
--- a/rtl/l2if_arbiter.sv
+++ b/rtl/l2if_arbiter.sv
@@ -23,6 +23,7 @@ module l2if_arbiter
   input  logic [COUNT_W-1:0] unsent,
   input  logic [6:0]         watermark,
   output logic               store_grant,
+  output logic               store_sent,
   input  logic [GRAN_W-1:0]  drain_granule,
   input  logic               drain_sync,
   input  logic [255:0]       drain_data,
@@ -124,6 +125,8 @@ module l2if_arbiter
     end
   end
 
+  assign store_sent = store_send_q;
+
   // SEND
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/l2if_store_queue.sv b/rtl/l2if_store_queue.sv
index 07d48ac..0506821 100644
--- a/rtl/l2if_store_queue.sv
+++ b/rtl/l2if_store_queue.sv
@@ -10,6 +10,7 @@ module l2if_store_queue
 ) (
   input  logic               clk,
   input  logic               reset,
+  input  logic               core_reset,  // core reset, L2 clock, one flop late
   input  logic               scan_en,
 
   // STAGE R
@@ -44,6 +45,7 @@ module l2if_store_queue
   input  logic [THREADS-1:0] store_block,
   input  logic               store_pop,
   input  logic               grant,
+  input  logic               drain_moved,  // grant of the cycle before
   output logic               ready,
   output logic [COUNT_W-1:0] unsent,
   output logic [GRAN_W-1:0]  drain_granule,
@@ -78,11 +80,16 @@ module l2if_store_queue
   logic [COUNT_W-1:0]  unsent_next;
   logic                free_q;
 
+  // AGE OF THE DRAIN ENTRY
+  logic [4:0]          age_q;       // stops at 16
+  logic                aged;
+
   // COMPARE
   logic [N-1:0]        line_equal;
   logic [N-1:0]        granule_equal;
   logic [N-1:0]        thread_equal;
   (* keep *) logic [N-1:0] gather_select;  // ECO hook: revision B gates each bit
+  (* keep *) logic [N-1:0] gather_open;
   logic [N-1:0]        merge;
   logic [N-1:0]        full;
   logic [N-1:0]        close;
@@ -136,7 +143,8 @@ module l2if_store_queue
     assign granule_equal[entry] = line_equal[entry] && granule_q[entry][0] == compare_granule[entry/GROUP][0];
     assign thread_equal[entry]  = thread_q[entry] == compare_thread[entry/GROUP];
     assign gather_select[entry] = valid_q[entry] && open_q[entry] && granule_equal[entry] && thread_equal[entry];
-    assign merge[entry]         = gather_try && gather_select[entry];
+    assign gather_open[entry]   = gather_select[entry] && !(aged && drain_q[entry]);
+    assign merge[entry]         = gather_try && gather_open[entry];
     assign full[entry]          = merge[entry] && &(be_q[entry] | stage_be);
 
     assign tail_select[entry]   = enter_queue && tail_q == INDEX_W'(entry);
@@ -297,6 +305,22 @@ module l2if_store_queue
   assign retire       = store_pop;
   assign retire_index = retire_q;
 
+  // AGE OF THE DRAIN ENTRY
+  // The count restarts in the cycle after a grant, from the arbiter's send flag, so that the
+  // functional ECO reads only registers. aged is masked in that cycle, when the count still
+  // belongs to the entry that left.
+  always_ff @(posedge clk) begin
+    if (reset || core_reset) begin
+      age_q <= '0;
+    end else if (drain_moved) begin
+      age_q <= 5'(unsent_q != '0);
+    end else if (unsent_q != '0 && !age_q[4]) begin
+      age_q <= age_q + 1'b1;
+    end
+  end
+
+  assign aged = age_q[4] && !drain_moved;
+
   // SRAM WRITE
   // Written one cycle after the entry update. An allocation writes the whole row, so bytes
   // that are not enabled read back as zero, and a merge writes only its own bytes.
@@ -378,4 +402,9 @@ module l2if_store_queue
   endproperty
   assert property (count_in_range);
 
+  property age_in_range;
+    @(posedge clk) disable iff (reset) age_q <= 5'd16;
+  endproperty
+  assert property (age_in_range);
+
 endmodule
