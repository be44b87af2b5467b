--- a/tests/unit/kt_event_buffer_tb.sv
+++ b/tests/unit/kt_event_buffer_tb.sv
@@ -53,6 +53,8 @@
   logic [SLOTS-1:0] model_valid;
   read_state_t read_state;
   logic [ADDR_W-1:0] read_addr;
+  logic [BX_W-1:0] read_bx;
+  logic read_valid;
   logic [RECORD_W-1:0] expected_record;
   int beat_index;
   logic expect_ready;
@@ -76,15 +78,45 @@
   int early_requests = 0;
   int reads_then_write = 0;
   int reads_then_idle = 0;
-
-  function automatic logic [RECORD_W-1:0] random_record();
+  int bx_matches = 0;
+  int bx_single_mismatches [BX_W-ADDR_W] = '{default: 0};
+  int bx_multi_mismatches = 0;
+
+  // A record stands at its own bx[7:0], as the event controller writes it.
+  // Its valid bit, 1 in every real record, is 0 in one record of eight here,
+  // so that a stored 0 is seen to stay 0 whatever the BX.
+  function automatic logic [RECORD_W-1:0] random_record(logic [ADDR_W-1:0] address);
     logic [RECORD_W-1:0] record;
     for (int i = 0; i < RECORD_W / 32; i++) begin
       record[32*i +: 32] = $urandom;
     end
+    record[REC_BX_LSB +: ADDR_W] = address;
+    record[REC_VALID_BIT] = $urandom_range(7) != 0;
     return record;
   endfunction
 
+  // Response of a valid slot: the valid bit only for the requested BX
+  function automatic logic [RECORD_W-1:0] slot_response(logic [RECORD_W-1:0] record, logic [BX_W-1:0] bx);
+    logic [RECORD_W-1:0] response;
+    response = record;
+    response[REC_VALID_BIT] = record[REC_VALID_BIT] && record[REC_BX_LSB +: BX_W] == bx;
+    return response;
+  endfunction
+
+  function automatic void count_bx_difference(logic [BX_W-ADDR_W-1:0] difference);
+    if (difference == '0) begin
+      bx_matches++;
+    end else if ($onehot(difference)) begin
+      for (int i = 0; i < BX_W - ADDR_W; i++) begin
+        if (difference[i]) begin
+          bx_single_mismatches[i]++;
+        end
+      end
+    end else begin
+      bx_multi_mismatches++;
+    end
+  endfunction
+
   // Model and checks, on the values before each edge
   always @(posedge clk) begin
     logic accept;
@@ -95,6 +127,11 @@
     if (model_live) begin
       // response buffer, loaded only at the edge after the read
       if (read_state == RESPONDING && beat_index == 0 && dut.response !== expected_record) begin
+        if (dut.response[REC_VALID_BIT-1:0] === expected_record[REC_VALID_BIT-1:0]) begin
+          $fatal(1, "t=%0t valid bit %b in the response for bx %h, whose slot holds record bx %h, expected %b",
+                 $time, dut.response[REC_VALID_BIT], read_bx, expected_record[REC_BX_LSB +: BX_W],
+                 expected_record[REC_VALID_BIT]);
+        end
         $fatal(1, "t=%0t response buffer misloaded for address %0d: %h, expected %h", $time, read_addr,
                dut.response, expected_record);
       end
@@ -117,6 +154,12 @@
           $fatal(1, "t=%0t beat %0d of address %0d: %h, expected %h", $time, beat_index, read_addr,
                  rdo_rsp_data, expected_record[WORD_W*beat_index +: WORD_W]);
         end
+        // the invariant behind the compare of bx[11:8] alone
+        if (beat_index == WORDS - 1) begin
+          assert (!read_valid || rdo_rsp_data[REC_BX_LSB - WORD_W*(WORDS-1) +: ADDR_W] == read_bx[ADDR_W-1:0])
+          else $fatal(1, "t=%0t response for bx %h holds record bx %h", $time, read_bx,
+                      rdo_rsp_data[REC_BX_LSB - WORD_W*(WORDS-1) +: BX_W]);
+        end
       end
       if (dut.slot_valid !== model_valid) begin
         $fatal(1, "t=%0t slot-valid register differs from the model", $time);
@@ -172,11 +215,14 @@
             same_address_collisions++;
           end
         end else begin
-          expected_record = model_valid[read_addr] ? model_record[read_addr] : '0;
+          read_valid = model_valid[read_addr];
+          expected_record = read_valid ? slot_response(model_record[read_addr], read_bx) : '0;
           read_state = LOADING;
           responses++;
           if (!model_valid[read_addr]) begin
             zero_responses++;
+          end else if (model_record[read_addr][REC_VALID_BIT]) begin
+            count_bx_difference(model_record[read_addr][REC_BX_LSB + ADDR_W +: BX_W - ADDR_W] ^ read_bx[BX_W-1:ADDR_W]);
           end
         end
       end
@@ -184,6 +230,7 @@
       if (accept) begin
         read_state = PENDING;
         read_addr = rdo_req_bx[ADDR_W-1:0];
+        read_bx = rdo_req_bx;
         request_taken = 1'b1;
       end
 
@@ -225,6 +272,22 @@
     return ADDR_W'($urandom);
   endfunction
 
+  // Upper BX bits of a request: those of the record stored at the address,
+  // the same with one bit changed, or any
+  function automatic logic [BX_W-1:0] request_bx(logic [ADDR_W-1:0] address);
+    logic [BX_W-ADDR_W-1:0] high;
+    high = model_record[address][REC_BX_LSB + ADDR_W +: BX_W - ADDR_W];
+    if ($isunknown(high)) begin
+      high = (BX_W - ADDR_W)'($urandom);
+    end
+    case ($urandom_range(3))
+      0: ;
+      1, 2: high = high ^ (BX_W - ADDR_W)'(1 << $urandom_range(BX_W - ADDR_W - 1));
+      default: high = (BX_W - ADDR_W)'($urandom);
+    endcase
+    return {high, address};
+  endfunction
+
   task automatic drive_idle();
     mem_write = 1'b0;
     drop_clear = 1'b0;
@@ -245,7 +308,7 @@
       if (mem_addr == read_addr) begin
         mem_addr = mem_addr + 8'd1;
       end
-      mem_data = random_record();
+      mem_data = random_record(mem_addr);
     end
   endtask
 
@@ -259,7 +322,7 @@
     end
     if (!rdo_req_valid && read_state == IDLE && $urandom_range(99) < request_percent) begin
       rdo_req_valid = 1'b1;
-      rdo_req_bx = {4'($urandom), pick_address()};
+      rdo_req_bx = request_bx(pick_address());
     end
     rdo_rsp_ready = $urandom_range(99) < ready_percent;
 
@@ -269,11 +332,11 @@
     end else if (request_taken && $urandom_range(99) < collide_percent) begin
       mem_write = 1'b1;
       mem_addr = read_addr;
-      mem_data = random_record();
+      mem_data = random_record(mem_addr);
     end else if ($urandom_range(99) < write_percent) begin
       mem_write = 1'b1;
       mem_addr = pick_address();
-      mem_data = random_record();
+      mem_data = random_record(mem_addr);
     end
 
     // clears at addresses other than the written one
@@ -342,7 +405,7 @@
       drive_idle();
       mem_write = 1'b1;
       mem_addr = ADDR_W'(a);
-      mem_data = random_record();
+      mem_data = random_record(mem_addr);
     end
 
     write_percent = 0;
@@ -390,7 +453,7 @@
     drive_idle();
     mem_write = 1'b1;
     mem_addr = pool[0];
-    mem_data = random_record();
+    mem_data = random_record(mem_addr);
     rdo_req_valid = 1'b1;
     rdo_req_bx = {4'd5, pool[0]};
     wait_response();
@@ -408,7 +471,7 @@
           reset_cycles($urandom_range(1, 4));
           if (!rdo_req_valid && $urandom_range(1) == 1) begin
             rdo_req_valid = 1'b1;
-            rdo_req_bx = {4'($urandom), pick_address()};
+            rdo_req_bx = request_bx(pick_address());
             early_requests++;
           end
         end else begin
@@ -432,6 +495,9 @@
     $display("cycles with several store updates %0d, resets in a response %0d, requests right after reset %0d",
              multi_updates, resets_in_response, early_requests);
     $display("reads followed by a write to another address %0d, by none %0d", reads_then_write, reads_then_idle);
+    $display("valid records read with their BX %0d, with bx[11:8] differing in bit 8 %0d, 9 %0d, 10 %0d, 11 %0d, in several %0d",
+             bx_matches, bx_single_mismatches[0], bx_single_mismatches[1], bx_single_mismatches[2],
+             bx_single_mismatches[3], bx_multi_mismatches);
 
     errors = 0;
     if (responses < 1000 || zero_responses == 0 || zero_responses == responses) begin
@@ -446,6 +512,14 @@
     if (reads_then_write < 1000 || reads_then_idle != 0) begin
       errors++;
     end
+    if (bx_matches < 100 || bx_multi_mismatches < 20) begin
+      errors++;
+    end
+    for (int i = 0; i < BX_W - ADDR_W; i++) begin
+      if (bx_single_mismatches[i] < 50) begin
+        errors++;
+      end
+    end
     if (errors != 0) begin
       $fatal(1, "a test case was not reached");
     end
