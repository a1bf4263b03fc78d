--- a/rtl/top/ce_regs.sv
+++ b/rtl/top/ce_regs.sv
@@ -95,13 +95,16 @@
   // Error snapshot
   // A capture and a clearing write in the same cycle leave VALID set with the new report.
   logic        snapshot_valid_q;
+  logic        snapshot_lost_q;
   logic [1:0]  snapshot_ring_q;
   logic [15:0] snapshot_version_q;
   logic        snapshot_clear;
   logic        snapshot_capture;
+  logic        snapshot_miss;
 
   assign snapshot_clear = access && request_write && snapshot_register && request_data[31];
   assign snapshot_capture = snap_valid && snap_ready && snap_error && (!snapshot_valid_q || snapshot_clear);
+  assign snapshot_miss = snap_valid && snap_ready && snap_error && snapshot_valid_q && !snapshot_clear;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -119,6 +122,15 @@
     end
   end
 
+  // Lost reports
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      snapshot_lost_q <= 1'b0;
+    end else begin
+      snapshot_lost_q <= snapshot_miss || (snapshot_lost_q && !snapshot_clear);
+    end
+  end
+
   // Response
   logic        acknowledge_q;
   logic [31:0] response_data_q;
@@ -133,7 +145,7 @@
     end else if (engine_register) begin
       read_value = {29'd0, load_open, dump_open, command_open};
     end else if (snapshot_register) begin
-      read_value = {snapshot_valid_q, 13'd0, snapshot_ring_q, snapshot_version_q};
+      read_value = {snapshot_valid_q, snapshot_lost_q, 12'd0, snapshot_ring_q, snapshot_version_q};
     end else begin
       read_value = status_data;
     end
