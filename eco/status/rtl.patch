--- a/rtl/kt_pkg.sv
+++ b/rtl/kt_pkg.sv
@@ -85,7 +85,7 @@
   localparam logic [11:0] ADDR_REVISION = 12'h02C;
 
   // layout release, major in 15:8 and minor in 7:0
-  localparam logic [15:0] REVISION = 16'h0202;
+  localparam logic [15:0] REVISION = 16'h0203;
 
   // register defaults
   localparam logic [Z0_W-1:0] DEFAULT_Z0_WINDOW = 12'd200;
--- a/rtl/kt_status_cdc.sv
+++ b/rtl/kt_status_cdc.sv
@@ -3,6 +3,13 @@
 // a holding register and raises its request. The APB side copies the holding
 // register when it sees the request and acknowledges, and the cycle repeats
 // once both lines are low again.
+//
+// Neither reset lets a snapshot outlive it. While the APB side sees the core
+// reset (core_in_reset_apb, from the configuration crossing) it holds both
+// copies at zero, the value of the cleared counters. An APB reset sets the
+// acknowledge, so that a request raised before or during it completes
+// without a copy, and the first copy after it is of a snapshot taken once
+// the acknowledge has fallen.
 module kt_status_cdc
   import kt_pkg::*;
 (
@@ -10,6 +17,7 @@
   input  logic rst,
   input  logic pclk,
   input  logic prst,
+  input  logic core_in_reset_apb,
 
   input  logic [STATUS_W-1:0] record_count,
   input  logic [STATUS_W-1:0] drop_count,
@@ -75,15 +83,21 @@
 
   always_ff @(posedge pclk) begin
     if (prst) begin
+      acknowledge <= 1'b1;
+    end else if (request_apb && !acknowledge) begin
+      acknowledge <= 1'b1;
+    end else if (!request_apb) begin
       acknowledge <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge pclk) begin
+    if (prst || core_in_reset_apb) begin
       record_count_apb <= '0;
       drop_count_apb <= '0;
     end else if (request_apb && !acknowledge) begin
-      acknowledge <= 1'b1;
       record_count_apb <= record_hold;
       drop_count_apb <= drop_hold;
-    end else if (!request_apb) begin
-      acknowledge <= 1'b0;
     end
   end
 
--- a/rtl/kecapi_trg.sv
+++ b/rtl/kecapi_trg.sv
@@ -115,6 +115,7 @@
     .rst             (rst),
     .pclk            (pclk),
     .prst            (prst),
+    .core_in_reset_apb(core_in_reset_apb),
     .record_count    (record_count),
     .drop_count      (drop_count),
     .record_count_apb(record_count_apb),
