--- a/rtl/kecapi_trg.sv
+++ b/rtl/kecapi_trg.sv
@@ -115,7 +115,6 @@
     .rst             (rst),
     .pclk            (pclk),
     .prst            (prst),
-    .core_in_reset_apb(core_in_reset_apb),
     .record_count    (record_count),
     .drop_count      (drop_count),
     .record_count_apb(record_count_apb),
--- a/rtl/kt_pkg.sv
+++ b/rtl/kt_pkg.sv
@@ -85,7 +85,7 @@
   localparam logic [11:0] ADDR_REVISION = 12'h02C;
 
   // layout release, major in 15:8 and minor in 7:0
-  localparam logic [15:0] REVISION = 16'h0203;
+  localparam logic [15:0] REVISION = 16'h0204;
 
   // register defaults
   localparam logic [Z0_W-1:0] DEFAULT_Z0_WINDOW = 12'd200;
--- a/rtl/kt_status_cdc.sv
+++ b/rtl/kt_status_cdc.sv
@@ -4,12 +4,13 @@
 // register when it sees the request and acknowledges, and the cycle repeats
 // once both lines are low again.
 //
-// Neither reset lets a snapshot outlive it. While the APB side sees the core
-// reset (core_in_reset_apb, from the configuration crossing) it holds both
-// copies at zero, the value of the cleared counters. An APB reset sets the
-// acknowledge, so that a request raised before or during it completes
-// without a copy, and the first copy after it is of a snapshot taken once
-// the acknowledge has fallen.
+// Neither reset lets a snapshot outlive it. The core side is settling from a
+// core reset until 16 clk cycles after it, longer than a pclk period, so the
+// APB side sees a core reset of any width through its own synchronizer of
+// that level, and holds both copies at zero meanwhile, the value of the
+// cleared counters. An APB reset sets the acknowledge, so that a request
+// raised before or during it completes without a copy, and the first copy
+// after it is of a snapshot taken once the acknowledge has fallen.
 module kt_status_cdc
   import kt_pkg::*;
 (
@@ -17,7 +18,6 @@
   input  logic rst,
   input  logic pclk,
   input  logic prst,
-  input  logic core_in_reset_apb,
 
   input  logic [STATUS_W-1:0] record_count,
   input  logic [STATUS_W-1:0] drop_count,
@@ -30,10 +30,12 @@
   logic [4:0] settle_count;
   logic settled;
   logic snapshot;
+  logic settling;
   logic [STATUS_W-1:0] record_hold;
   logic [STATUS_W-1:0] drop_hold;
 
   logic request_apb;
+  logic settling_apb;
   logic acknowledge;
 
   // Core side
@@ -74,6 +76,11 @@
     end
   end
 
+  // Settling ends 15 clk cycles before the first snapshot after a reset,
+  // more than one pclk period, so the APB side has released the copies
+  // before it sees that snapshot's request.
+  assign settling = !settle_count[4];
+
   // APB side
   kt_sync u_request_sync (
     .clk(pclk),
@@ -81,6 +88,12 @@
     .q  (request_apb)
   );
 
+  kt_sync u_settling_sync (
+    .clk(pclk),
+    .d  (settling),
+    .q  (settling_apb)
+  );
+
   always_ff @(posedge pclk) begin
     if (prst) begin
       acknowledge <= 1'b1;
@@ -92,7 +105,7 @@
   end
 
   always_ff @(posedge pclk) begin
-    if (prst || core_in_reset_apb) begin
+    if (prst || settling_apb) begin
       record_count_apb <= '0;
       drop_count_apb <= '0;
     end else if (request_apb && !acknowledge) begin
