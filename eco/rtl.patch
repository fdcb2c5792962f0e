diff -ru a/rtl/merano_snp.sv b/rtl/merano_snp.sv
--- a/rtl/merano_snp.sv
+++ b/rtl/merano_snp.sv
@@ -65,7 +65,6 @@
   logic ic_rst_n;
   logic h_rst_n;
   logic aon_rst_n;
-  logic por_n;
 
   snp_rst_sync u_rst_ic (
     .clk       (clk_ic),
@@ -85,9 +84,6 @@
     .rst_n_out (aon_rst_n)
   );
 
-  // Power-on is all three resets at once, which alone resets the loss count.
-  assign por_n = rst_aon_n || rst_ic_n || hresetn;
-
   // REGIONAL CLOCK GATES
   logic [3:0] bank_enable;
   logic       north_enable;
@@ -599,7 +595,8 @@
     .clk_aon           (clk_aon),
     .rst_n             (aon_rst_n),
     .rst_ic_n          (rst_ic_n),
-    .por_n             (por_n),
+    .hresetn           (hresetn),
+    .rst_aon_n         (rst_aon_n),
     .req_ic            (req_ic),
     .drained_ic        (drained_ic),
     .clear_request     (clear_request_h),
diff -ru a/rtl/snp_wake_aon.sv b/rtl/snp_wake_aon.sv
--- a/rtl/snp_wake_aon.sv
+++ b/rtl/snp_wake_aon.sv
@@ -4,7 +4,8 @@
   input  logic rst_n,              // synchronized rst_aon_n
 
   input  logic       rst_ic_n,           // port, asynchronous
-  input  logic       por_n,              // low only while all three reset ports are low
+  input  logic       hresetn,            // port, asynchronous
+  input  logic       rst_aon_n,          // port, asynchronous
   input  logic       req_ic,             // from clk_ic, asynchronous
   input  logic       drained_ic,         // from clk_ic, asynchronous
   input  logic       clear_request,      // from hclk, asynchronous
@@ -44,15 +45,48 @@
     .rst_n_out (ic_reset_n)
   );
 
-  // LOSS_SEQ survives every reset but power-on.
-  logic por_sync_n;
+  // POWER-ON FILTER
+  // LOSS_SEQ survives every reset but power-on, which is all three reset
+  // ports seen low at POWER_ON_EDGES successive edges. No reset clears the
+  // samplers or the filter, since any reset that did would either fake a
+  // power-on or hide one.
+  localparam int POWER_ON_EDGES = 4;
+
+  logic                      ic_sampled_n;
+  logic                      h_sampled_n;
+  logic                      aon_sampled_n;
+  logic                      resets_low;
+  logic [POWER_ON_EDGES-2:0] resets_low_q;
+  logic                      power_on;
 
-  snp_rst_sync u_por_sync (
-    .clk       (clk_aon),
-    .rst_n_in  (por_n),
-    .rst_n_out (por_sync_n)
+  snp_sync u_ic_sample (
+    .clk   (clk_aon),
+    .rst_n (1'b1),
+    .d     (rst_ic_n),
+    .q     (ic_sampled_n)
+  );
+
+  snp_sync u_h_sample (
+    .clk   (clk_aon),
+    .rst_n (1'b1),
+    .d     (hresetn),
+    .q     (h_sampled_n)
+  );
+
+  snp_sync u_aon_sample (
+    .clk   (clk_aon),
+    .rst_n (1'b1),
+    .d     (rst_aon_n),
+    .q     (aon_sampled_n)
   );
 
+  assign resets_low = !ic_sampled_n && !h_sampled_n && !aon_sampled_n;
+  assign power_on   = resets_low && &resets_low_q;
+
+  always_ff @(posedge clk_aon) begin
+    resets_low_q <= {resets_low_q[POWER_ON_EDGES-3:0], resets_low};
+  end
+
   snp_sync #(.RESET_VALUE(1'b1)) u_loss_sync (
     .clk   (clk_aon),
     .rst_n (rst_n),
@@ -144,7 +178,7 @@
   assign loss_count_next = loss_count + 16'd1;
 
   always_ff @(posedge clk_aon) begin
-    if (!por_sync_n) begin
+    if (power_on) begin
       loss_seq_q <= '0;
     end else if (rst_n && loss_step) begin
       loss_seq_q <= loss_count_next ^ (loss_count_next >> 1);
@@ -179,7 +213,7 @@
       shadow_lost_q  <= 1'b1;
       wake_drained_q <= 1'b0;
     end else begin
-      started_q      <= 1'b1;
+      started_q      <= !power_on;
       loss_q         <= loss;
       clear_ack_q    <= clear_seen || clear_take || clear_hold_q != '0;
       clear_hold_q   <= clear_take ? 2'd3 : clear_hold_q - 2'(clear_hold_q != '0);
