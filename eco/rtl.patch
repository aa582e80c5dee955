--- a/rtl/hre.sv
+++ b/rtl/hre.sv
@@ -185,6 +185,7 @@
   logic        err_sign_i;
   logic        err_sign_q;
   logic [31:0] err_power;
+  logic        out_clip;
 
   // Register writes to the core
   logic        cfg_valid;
@@ -285,7 +286,8 @@
     .err_valid    (err_valid),
     .err_sign_i   (err_sign_i),
     .err_sign_q   (err_sign_q),
-    .err_power    (err_power)
+    .err_power    (err_power),
+    .clip         (out_clip)
   );
 
   hre_seq #(
@@ -301,6 +303,7 @@
     .fe_start       (fe_start),
     .fe_stopped     (fe_stopped),
     .fe_overflow    (fe_overflow),
+    .out_clip       (out_clip),
     .slot_cycle     (slot_cycle),
     .fe_run         (fe_run),
     .fe_rd          (fe_rd),
--- a/rtl/hre_combiner.sv
+++ b/rtl/hre_combiner.sv
@@ -1,7 +1,8 @@
 // Output combiner: delayed wanted channel minus both replicas, saturated to 14 bits.
 // The replicas are taken in cycle 8s+16, zero for a canceller without rep_valid, added in
 // the next cycle and subtracted from w <<< 2 in the one after. The saturated result is
-// registered for cycle 8s+20 and its sign bits reach the cancellers two cycles later.
+// registered for cycle 8s+20 and its sign bits reach the cancellers two cycles later. A
+// registered word that the saturation changed in I or Q raises clip in the same cycle.
 module hre_combiner (
   input  logic        clk,
   input  logic        rst_n,
@@ -19,7 +20,8 @@
   output logic [13:0] dem_q,
   output logic        err_valid,
   output logic        err_sign_i,
-  output logic        err_sign_q
+  output logic        err_sign_q,
+  output logic        clip
 );
 
   logic signed [20:0] h3_i_q;
@@ -32,6 +34,8 @@
   logic signed [22:0] diff_q_q;
   logic signed [13:0] sat_i;
   logic signed [13:0] sat_q;
+  logic               clip_i;
+  logic               clip_q;
   logic               sign_valid_q;
   logic               sign_i_q;
   logic               sign_q_q;
@@ -87,6 +91,10 @@
     end
   end
 
+  assign clip_i = (diff_i_q > 23'sd8191) || (diff_i_q < -23'sd8192);
+  assign clip_q = (diff_q_q > 23'sd8191) || (diff_q_q < -23'sd8192);
+  assign clip = finish && (clip_i || clip_q);
+
   // Output registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/hre_out.sv
+++ b/rtl/hre_out.sv
@@ -28,7 +28,8 @@
   output logic        err_valid,
   output logic        err_sign_i,
   output logic        err_sign_q,
-  output logic [31:0] err_power
+  output logic [31:0] err_power,
+  output logic        clip
 );
 
   logic [2:0]  sample_q;
@@ -110,7 +111,8 @@
     .dem_q        (dem_q),
     .err_valid    (err_valid),
     .err_sign_i   (err_sign_i),
-    .err_sign_q   (err_sign_q)
+    .err_sign_q   (err_sign_q),
+    .clip         (clip)
   );
 
   hre_err_monitor u_monitor (
--- a/rtl/hre_regfile.sv
+++ b/rtl/hre_regfile.sv
@@ -23,6 +23,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4852_4531;
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
   localparam logic [7:0] DELAY_MIN = 8'd8;
   localparam logic [7:0] DELAY_MAX = 8'd200;
 
@@ -36,7 +37,7 @@
   logic [3:0]  dc_shift;
   logic [7:1]  dirty;
 
-  logic [31:0] word [10];
+  logic [31:0] word [11];
   logic [7:0]  delay_clamped;
   logic [7:1]  written;
   logic [7:1]  sent;
@@ -53,8 +54,9 @@
   assign word[7] = {28'd0, dc_shift};
   assign word[8] = {24'd0, core_status[39:32]};
   assign word[9] = core_status[31:0];
+  assign word[10] = REVISION_VALUE;
 
-  assign read_data = (read_addr < 8'd10) ? word[read_addr[3:0]] : 32'd0;
+  assign read_data = (read_addr < 8'd11) ? word[read_addr[3:0]] : 32'd0;
 
   // Value stored by a write
   // Every field lies within one byte, so the ring node can forward each stored byte as soon
--- a/rtl/hre_seq.sv
+++ b/rtl/hre_seq.sv
@@ -17,6 +17,7 @@
   input  logic        fe_start,
   input  logic        fe_stopped,
   input  logic        fe_overflow,
+  input  logic        out_clip,
   output logic [2:0]  slot_cycle,
   output logic        fe_run,
   output logic        fe_rd,
@@ -95,6 +96,7 @@
   logic        config_change;
   logic        h3_on;
   logic        h5_on;
+  logic        clipped;
 
   // Pending copy
   always_ff @(posedge clk or negedge rst_n) begin
@@ -314,7 +316,20 @@
     .update_enable   (en_h5_upd)
   );
 
+  // Clipped output words
+  // The flag runs on the free core clock, so a CTRL write clears it in idle too. A clipped
+  // word in the cycle of the clear sets it again.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clipped <= 1'b0;
+    end else if (out_clip) begin
+      clipped <= 1'b1;
+    end else if (cfg_valid && cfg_addr == ADDR_CTRL) begin
+      clipped <= 1'b0;
+    end
+  end
+
   // Status
-  assign status = {3'b000, fe_overflow, h5_on, h3_on, streaming, clear};
+  assign status = {2'b00, clipped, fe_overflow, h5_on, h3_on, streaming, clear};
 
 endmodule
