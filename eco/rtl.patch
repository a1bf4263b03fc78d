diff -ruN a/rtl/top/ce_regs.sv b/rtl/top/ce_regs.sv
--- a/rtl/top/ce_regs.sv
+++ b/rtl/top/ce_regs.sv
@@ -25,6 +25,13 @@
   output logic [2:0]  status_register,
   input  logic [31:0] status_data,
 
+  // Snapshot reports to the draw engine
+  input  logic        snap_valid,
+  input  logic        snap_ready,
+  input  logic        snap_error,
+  input  logic [1:0]  snap_ring,
+  input  logic [15:0] snap_version,
+
   // Error sources and engine state
   input  logic        write_error,
   input  logic        read_error,
@@ -36,6 +43,7 @@
 
   localparam logic [11:2] ADDRESS_ERROR = 10'h020;
   localparam logic [11:2] ADDRESS_ENGINE_STATUS = 10'h021;
+  localparam logic [11:2] ADDRESS_ERROR_SNAPSHOT = 10'h022;
 
   // Decode
   logic access;
@@ -44,6 +52,7 @@
   logic ring_readable;
   logic error_register;
   logic engine_register;
+  logic snapshot_register;
   logic refused;
 
   assign access = request && !acknowledge;
@@ -52,6 +61,7 @@
   assign ring_readable = ring_space && (request_address[4:2] <= 3'd5);
   assign error_register = (request_address == ADDRESS_ERROR);
   assign engine_register = (request_address == ADDRESS_ENGINE_STATUS);
+  assign snapshot_register = (request_address == ADDRESS_ERROR_SNAPSHOT);
 
   assign status_ring = request_address[6:5];
   assign status_register = request_address[4:2];
@@ -62,9 +72,9 @@
 
   always_comb begin
     if (request_write) begin
-      refused = !(ring_writable || error_register) || (ring_writable && config_refused);
+      refused = !(ring_writable || error_register || snapshot_register) || (ring_writable && config_refused);
     end else begin
-      refused = !(ring_readable || error_register || engine_register);
+      refused = !(ring_readable || error_register || engine_register || snapshot_register);
     end
   end
 
@@ -82,6 +92,33 @@
     end
   end
 
+  // Error snapshot
+  // A capture and a clearing write in the same cycle leave VALID set with the new report.
+  logic        snapshot_valid_q;
+  logic [1:0]  snapshot_ring_q;
+  logic [15:0] snapshot_version_q;
+  logic        snapshot_clear;
+  logic        snapshot_capture;
+
+  assign snapshot_clear = access && request_write && snapshot_register && request_data[31];
+  assign snapshot_capture = snap_valid && snap_ready && snap_error && (!snapshot_valid_q || snapshot_clear);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      snapshot_valid_q <= 1'b0;
+      snapshot_ring_q <= '0;
+      snapshot_version_q <= '0;
+    end else begin
+      if (snapshot_capture) begin
+        snapshot_valid_q <= 1'b1;
+        snapshot_ring_q <= snap_ring;
+        snapshot_version_q <= snap_version;
+      end else if (snapshot_clear) begin
+        snapshot_valid_q <= 1'b0;
+      end
+    end
+  end
+
   // Response
   logic        acknowledge_q;
   logic [31:0] response_data_q;
@@ -95,6 +132,8 @@
       read_value = {29'd0, error_q};
     end else if (engine_register) begin
       read_value = {29'd0, load_open, dump_open, command_open};
+    end else if (snapshot_register) begin
+      read_value = {snapshot_valid_q, 13'd0, snapshot_ring_q, snapshot_version_q};
     end else begin
       read_value = status_data;
     end
diff -ruN a/rtl/top/ce_top.sv b/rtl/top/ce_top.sv
--- a/rtl/top/ce_top.sv
+++ b/rtl/top/ce_top.sv
@@ -517,6 +517,11 @@
     .status_ring     (status_ring),
     .status_register (status_register),
     .status_data     (status_data),
+    .snap_valid      (de_snap_valid),
+    .snap_ready      (de_snap_ready),
+    .snap_error      (de_snap_error),
+    .snap_ring       (de_snap_ring),
+    .snap_version    (de_snap_version),
     .write_error     (write_error),
     .read_error      (read_error),
     .consumed_error  (consumed_error),
