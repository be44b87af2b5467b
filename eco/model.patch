--- a/model/kt_model_pkg.sv
+++ b/model/kt_model_pkg.sv
@@ -272,6 +272,24 @@
     return record[REC_BX_LSB +: BX_W];
   endfunction
 
+  // readout response
+  // From release 2.2 the valid bit is kept only when the stored record's BX
+  // equals the whole requested BX. The other bits are returned as stored.
+  function automatic record_t readout_response(bit slot_valid, record_t stored, logic [BX_W-1:0] requested_bx);
+    record_t response;
+    if (!slot_valid) begin
+      return '0;
+    end
+    response = stored;
+    response[REC_VALID_BIT] = stored[REC_VALID_BIT] && record_bx(stored) == requested_bx;
+    return response;
+  endfunction
+
+  // D = (requested BX - record BX) mod 4096
+  function automatic int readout_distance(record_t response, logic [BX_W-1:0] requested_bx);
+    return int'(BX_W'(requested_bx - record_bx(response)));
+  endfunction
+
   // readable summary for mismatch reports
   function automatic string record_text(record_t record);
     /* verilator no_inline_task */
