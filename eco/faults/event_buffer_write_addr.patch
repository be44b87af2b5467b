deliberate design fault: the event buffer writes each record one address
above its bx[7:0], so the slot read for bx B returns the record of B - 1.
The patch acts on the patched copy of the RTL.

--- a/rtl/kt_event_buffer.sv
+++ b/rtl/kt_event_buffer.sv
@@ -107,7 +107,7 @@
 
   // SRAM access, write first
   assign sram_enable = mem_write || read_pending;
-  assign sram_addr = mem_write ? mem_addr : request_addr;
+  assign sram_addr = mem_write ? mem_addr + 8'd1 : request_addr;
 
   kt_sram_256x64 u_sram0 (
     .clk       (clk),
