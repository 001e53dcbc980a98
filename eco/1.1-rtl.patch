diff --git a/rtl/top/fast9.sv b/rtl/top/fast9.sv
index 4b3ccb9..4d416a6 100644
--- a/rtl/top/fast9.sv
+++ b/rtl/top/fast9.sv
@@ -10,6 +10,9 @@ module fast9 (
   input  logic             scan_en,
   input  logic             enable,
   input  logic [7:0]       threshold,
+  input  logic             min_score_write,
+  input  logic [11:0]      min_score_data,
+  output logic [11:0]      min_score,
 
   input  logic [3:0]       pair_valid,
   input  logic [3:0][31:0] pair_pixels,
@@ -688,9 +691,24 @@ module fast9 (
     end
   end
 
+  // Minimum score
+  // The register port's strobe follows its held write data by a cycle, and the
+  // data stays held until the access is acknowledged.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      min_score <= '0;
+    end else if (min_score_write) begin
+      min_score <= min_score_data;
+    end
+  end
+
   // Emitter, lowest bit first: bit 0 is the waiting column 324 of the row before,
   // bits 1 to 8 the step's columns. It holds at most four records and finishes them
-  // before the next step loads it.
+  // before the next step loads it. A record below MIN_SCORE is not loaded, after
+  // suppression has used it.
+  logic [8:0] reported;
+  logic [8:0][11:0] reported_score;
+  logic [8:0] kept;
   logic [8:0] emit;
   logic [8:0][11:0] emit_score;
   logic [1:0] emit_camera;
@@ -707,11 +725,20 @@ module fast9 (
     end
   end
 
+  assign reported = {report_now, report_low, first_word_a && deferred_ok_a && deferred[camera_a]};
+  assign reported_score = {old_largest, low_score, deferred_score[camera_a]};
+
+  always_comb begin
+    for (int i = 0; i < 9; i++) begin
+      kept[i] = reported[i] && reported_score[i] >= min_score;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       emit <= '0;
     end else if (stage[3]) begin
-      emit <= {report_now, report_low, first_word_a && deferred_ok_a && deferred[camera_a]};
+      emit <= kept;
     end else begin
       emit[lowest] <= 1'b0;
     end
@@ -719,7 +746,7 @@ module fast9 (
 
   always_ff @(posedge clk) begin
     if (stage[3]) begin
-      emit_score <= {old_largest, low_score, deferred_score[camera_a]};
+      emit_score <= reported_score;
       emit_camera <= camera_a;
       emit_row <= report_row_a;
       emit_column <= column_a;
diff --git a/rtl/top/mudstone_ldc.sv b/rtl/top/mudstone_ldc.sv
index 0104509..781d0d8 100644
--- a/rtl/top/mudstone_ldc.sv
+++ b/rtl/top/mudstone_ldc.sv
@@ -214,29 +214,35 @@ module mudstone_ldc (
   logic detect_enable;
   logic [7:0] fast_threshold;
   logic corner_sent;
+  logic min_score_write;
+  logic [11:0] min_score_data;
+  logic [11:0] min_score;
 
   assign corner_sent = fifo_valid && corner_ready;
 
   reg_port u_reg_port (
-    .reg_clk        (register_clk),
-    .reg_rst_n      (register_rst_n),
-    .reg_req        (reg_req),
-    .reg_we         (reg_we),
-    .reg_addr       (reg_addr),
-    .reg_wdata      (reg_wdata),
-    .reg_ack        (port_ack),
-    .reg_rdata      (reg_rdata),
-    .clk            (clk),
-    .rst_n          (rst_n),
-    .cfg_req        (cfg_req),
-    .cfg_we         (cfg_we),
-    .cfg_addr       (cfg_addr),
-    .cfg_wdata      (cfg_wdata),
-    .cfg_ack        (cfg_ack),
-    .cfg_rdata      (cfg_rdata),
-    .corner_sent    (corner_sent),
-    .detect_enable  (detect_enable),
-    .fast_threshold (fast_threshold)
+    .reg_clk         (register_clk),
+    .reg_rst_n       (register_rst_n),
+    .reg_req         (reg_req),
+    .reg_we          (reg_we),
+    .reg_addr        (reg_addr),
+    .reg_wdata       (reg_wdata),
+    .reg_ack         (port_ack),
+    .reg_rdata       (reg_rdata),
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .cfg_req         (cfg_req),
+    .cfg_we          (cfg_we),
+    .cfg_addr        (cfg_addr),
+    .cfg_wdata       (cfg_wdata),
+    .cfg_ack         (cfg_ack),
+    .cfg_rdata       (cfg_rdata),
+    .corner_sent     (corner_sent),
+    .detect_enable   (detect_enable),
+    .fast_threshold  (fast_threshold),
+    .min_score_write (min_score_write),
+    .min_score_data  (min_score_data),
+    .min_score       (min_score)
   );
 
   // Output arbiter and corner detector
@@ -278,6 +284,9 @@ module mudstone_ldc (
     .scan_en          (scan_en),
     .enable           (detect_enable),
     .threshold        (fast_threshold),
+    .min_score_write  (min_score_write),
+    .min_score_data   (min_score_data),
+    .min_score        (min_score),
     .pair_valid       (pair_valid),
     .pair_pixels      (pair_pixels),
     .pair_column      (pair_column),
diff --git a/rtl/top/reg_port.sv b/rtl/top/reg_port.sv
index f84d83c..f948b09 100644
--- a/rtl/top/reg_port.sv
+++ b/rtl/top/reg_port.sv
@@ -24,10 +24,13 @@ module reg_port (
 
   input  logic             corner_sent,
   output logic             detect_enable,
-  output logic [7:0]       fast_threshold
+  output logic [7:0]       fast_threshold,
+  output logic             min_score_write,
+  output logic [11:0]      min_score_data,
+  input  logic [11:0]      min_score
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C44_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_4302;
   localparam logic [7:0] THRESHOLD_RESET = 8'd20;
 
   // Reset lengths
@@ -115,6 +118,7 @@ module reg_port (
       8'h01: top_read = {31'd0, detect_enable};
       8'h02: top_read = {24'd0, fast_threshold};
       8'h03: top_read = corner_count;
+      8'h04: top_read = {20'd0, min_score};
       default: top_read = '0;
     endcase
   end
@@ -131,8 +135,10 @@ module reg_port (
       detect_enable <= 1'b0;
       fast_threshold <= THRESHOLD_RESET;
       corner_count <= '0;
+      min_score_write <= 1'b0;
     end else begin
       cfg_req <= '0;
+      min_score_write <= start && block == 4'd0 && hold_we && hold_addr[7:0] == 8'h04;
 
       if (corner_sent) begin
         corner_count <= corner_count + 32'd1;
@@ -167,6 +173,9 @@ module reg_port (
     end
   end
 
+  // MIN_SCORE is kept by the detector; the strobe and the held write data go there
+  assign min_score_data = hold_wdata[11:0];
+
   // Read data, held while done is high; survives a core reset for a done in flight
   always_ff @(posedge clk) begin
     if (waiting && cfg_ack[target]) begin
