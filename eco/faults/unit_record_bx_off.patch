bad stimulus of the event buffer's unit testbench: each record is written
with bx[7:0] one above the address it is written at, so a valid slot holds
a record of another bx[7:0]. The response checks of a beat compare it with
the bench's own copy of the record, which carries the same bx, so the run
goes on to the bx[7:0] assertion of the last beat.
The patch acts on the patched copy of the testbench.

--- a/tests/unit/kt_event_buffer_tb.sv
+++ b/tests/unit/kt_event_buffer_tb.sv
@@ -90,7 +90,7 @@
     for (int i = 0; i < RECORD_W / 32; i++) begin
       record[32*i +: 32] = $urandom;
     end
-    record[REC_BX_LSB +: ADDR_W] = address;
+    record[REC_BX_LSB +: ADDR_W] = address + 8'd1;
     record[REC_VALID_BIT] = $urandom_range(7) != 0;
     return record;
   endfunction
