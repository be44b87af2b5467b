--- a/rtl/kt_pkg.sv
+++ b/rtl/kt_pkg.sv
@@ -85,7 +85,7 @@
   localparam logic [11:0] ADDR_REVISION = 12'h02C;
 
   // layout release, major in 15:8 and minor in 7:0
-  localparam logic [15:0] REVISION = 16'h0200;
+  localparam logic [15:0] REVISION = 16'h0202;
 
   // register defaults
   localparam logic [Z0_W-1:0] DEFAULT_Z0_WINDOW = 12'd200;
--- a/rtl/kt_event_buffer.sv
+++ b/rtl/kt_event_buffer.sv
@@ -2,10 +2,11 @@
 // Each record is written to six 256x64 SRAMs at bx[7:0], and a 256-bit
 // slot-valid register marks the addresses written since the last core reset.
 // A readout request reads all six SRAMs in one cycle into a 384-bit response
-// buffer, which then shifts out word 0 first. A record write takes the SRAMs
-// in its own cycle, and a waiting read goes in the next one. Each SRAM's
-// clock is gated on its enable, and the slot-valid register's on the causes
-// of its change.
+// buffer, which then shifts out word 0 first. The response keeps the record's
+// valid bit only when the record's BX equals the requested BX. A record
+// write takes the SRAMs in its own cycle, and a waiting read goes in the next
+// one. Each SRAM's clock is gated on its enable, and the slot-valid
+// register's on the causes of its change.
 module kt_event_buffer
   import kt_pkg::*;
 (
@@ -22,10 +23,7 @@
   input  logic [ADDR_W-1:0] slot_clear_addr,
 
   input  logic rdo_req_valid,
-  // Only bx[7:0] is used, and the requester checks the whole BX in the record.
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [BX_W-1:0] rdo_req_bx,
-  // verilator lint_on UNUSEDSIGNAL
   output logic rdo_req_ready,
   output logic rdo_rsp_valid,
   input  logic rdo_rsp_ready,
@@ -45,6 +43,7 @@
   logic request_accept;
   logic request_clk;
   logic [ADDR_W-1:0] request_addr;
+  logic [BX_W-ADDR_W-1:0] request_bx_high;
   logic read_pending;
   logic read_done;
   logic read_slot_valid;
@@ -53,6 +52,7 @@
   logic [ADDR_W-1:0] sram_addr;
   logic [WORD_W-1:0] read_word [WORDS];
   logic [RECORD_W-1:0] read_record;
+  logic bx_match;
 
   logic beat_taken;
   logic [2:0] beat;
@@ -102,6 +102,7 @@
 
   always_ff @(posedge request_clk) begin
     request_addr <= rdo_req_bx[ADDR_W-1:0];
+    request_bx_high <= rdo_req_bx[BX_W-1:ADDR_W];
   end
 
   // SRAM access, write first
@@ -170,6 +171,11 @@
 
   assign read_record = {read_word[5], read_word[4], read_word[3], read_word[2], read_word[1], read_word[0]};
 
+  // BX match
+  // A valid slot at address bx[7:0] always holds a record with that bx[7:0],
+  // so only the record's bx[11:8] (bits 331:328, in SRAM 5) are compared.
+  assign bx_match = read_word[5][BX_W-1:ADDR_W] == request_bx_high;
+
   // Slot valid as seen by the read
   always_ff @(posedge clk) begin
     read_slot_valid <= slot_valid[request_addr];
@@ -220,7 +226,7 @@
 
   always_ff @(posedge response_clk) begin
     if (read_done) begin
-      response <= read_slot_valid ? read_record : '0;
+      response <= read_slot_valid ? {read_record[RECORD_W-1] && bx_match, read_record[RECORD_W-2:0]} : '0;
     end else begin
       response <= {response[RECORD_W-1 -: WORD_W], response[RECORD_W-1:WORD_W]};
     end
