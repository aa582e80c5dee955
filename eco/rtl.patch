diff -ruN a/rtl/hre_out.sv b/rtl/hre_out.sv
--- a/rtl/hre_out.sv
+++ b/rtl/hre_out.sv
@@ -3,7 +3,9 @@
 // and the slot cycle select the fixed cycles of that slot's later steps: the delay-line
 // write in 8s+2 and read in 8s+9, the replica capture in 8s+16 and the output register in
 // 8s+19. The output is registered only when the entry read back is present, so a gap
-// reaches the output D slots later as a slot without dem_valid.
+// reaches the output D slots later as a slot without dem_valid. An age count keeps the
+// number of entries of the current stream that have not been read out yet, and a slot
+// whose entry D slots back is older than that goes no further than its write.
 module hre_out (
   input  logic        clk,
   input  logic        rst_n,
@@ -37,6 +39,8 @@
   logic        deliver;
   logic [23:0] w;
   logic        missing;
+  logic [7:0]  age_q;
+  logic        stale;
 
   // Slot history, shifted at cycle 0 of each slot. The oldest bit is cleared once its
   // output is registered, so a region gate closed after that leaves no stale bit behind.
@@ -45,6 +49,8 @@
       sample_q <= '0;
     end else if (slot_cycle == 3'd0) begin
       sample_q <= {sample_q[1:0], slot_start};
+    end else if (write_slot && stale) begin
+      sample_q[0] <= 1'b0;
     end else if (finish) begin
       sample_q[2] <= 1'b0;
     end
@@ -57,6 +63,22 @@
   assign finish = (slot_cycle == 3'd3) && sample_q[2];
   assign deliver = finish && !missing;
 
+  // Stream age
+  // A slot without a word ends the stream, so the entries behind the write pointer are
+  // then from an earlier stream or the clear. Each write adds one entry, and a read of the
+  // entry D slots back passes every entry up to it.
+  assign stale = delay > age_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      age_q <= '0;
+    end else if ((slot_cycle == 3'd0) && !slot_start) begin
+      age_q <= '0;
+    end else if (write_slot) begin
+      age_q <= stale ? age_q + 8'd1 : delay;
+    end
+  end
+
   hre_delay_line u_delay_line (
     .clk        (clk),
     .rst_n      (rst_n),
