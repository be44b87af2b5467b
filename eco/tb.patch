--- a/tb/kt_trg_tb.sv
+++ b/tb/kt_trg_tb.sv
@@ -462,14 +462,19 @@
     end
   endfunction
 
-  function automatic bit memory_allows(int address, int accept, record_t data);
+  // A response that matches no state of the slot counts as from a valid slot
+  // unless it is all zeros.
+  function automatic bit memory_allows(int address, int accept, logic [BX_W-1:0] bx, record_t data,
+                                       output bit slot_valid);
     int size;
     size = memory_history[address].size();
+    slot_valid = data !== '0;
     /* verilator unroll_disable */
     for (int i = 0; i < size; i++) begin
       if (memory_history[address][i].low <= accept
           && (i + 1 == size || memory_history[address][i + 1].high >= accept)) begin
-        if ((memory_history[address][i].valid ? memory_history[address][i].data : record_t'(0)) === data) begin
+        if (readout_response(memory_history[address][i].valid, memory_history[address][i].data, bx) === data) begin
+          slot_valid = memory_history[address][i].valid;
           return 1'b1;
         end
       end
@@ -880,16 +885,23 @@
 
   function automatic void check_response();
     int address;
+    bit slot_valid;
     logic [BX_W-1:0] stored_bx;
     int distance;
     address = int'(request_now.bx[ADDR_W-1:0]);
     readouts_done++;
-    if (!memory_allows(address, readout_accept, readout_record)) begin
+    if (!memory_allows(address, readout_accept, request_now.bx, readout_record, slot_valid)) begin
       fail($sformatf("readout of bx %0d accepted at cycle %0d returned %s", request_now.bx, readout_accept,
                      record_text(readout_record)));
     end
     stored_bx = record_bx(readout_record);
-    distance = int'(BX_W'(request_now.bx - stored_bx));
+    distance = readout_distance(readout_record, request_now.bx);
+
+    // The event buffer compares only bx[11:8] of the record, which holds as
+    // long as a valid slot always carries the bx[7:0] of its own address.
+    assert (!slot_valid || stored_bx[ADDR_W-1:0] == request_now.bx[ADDR_W-1:0])
+    else fail($sformatf("readout of bx %0d from a valid slot gave record bx %0d", request_now.bx, stored_bx));
+
     case (request_now.expect_kind)
       EXPECT_ZERO: begin
         if (readout_record !== '0) begin
@@ -897,9 +909,11 @@
         end
       end
       EXPECT_DISTANCE: begin
-        if (readout_record[REC_VALID_BIT] !== 1'b1 || distance != request_now.distance) begin
-          fail($sformatf("readout of bx %0d gave record bx %0d (D = %0d), expected D = %0d", request_now.bx,
-                         stored_bx, distance, request_now.distance));
+        if (!slot_valid || readout_record[REC_VALID_BIT] !== (request_now.distance == 0)
+            || distance != request_now.distance) begin
+          fail($sformatf("readout of bx %0d gave record bx %0d (D = %0d, valid bit %b), expected D = %0d",
+                         request_now.bx, stored_bx, distance, readout_record[REC_VALID_BIT],
+                         request_now.distance));
         end
       end
       default: ;
@@ -2021,6 +2035,13 @@
     end
     request(12'd30, slot_cycle(40, 0), -1, EXPECT_DISTANCE, 0, READY_HOLD);
 
+    // the latest record asked for with bit 9, 10 or 11 of its BX set
+    request(12'd612, -1, 100, EXPECT_DISTANCE, 512, READY_RANDOM);
+    request(12'd100, slot_cycle(105, 0), -1, EXPECT_DISTANCE, 0, READY_RANDOM);
+    request(12'd1134, -1, 110, EXPECT_DISTANCE, 1024, READY_HOLD);
+    request(12'd2168, -1, 120, EXPECT_DISTANCE, 2048, READY_ALWAYS);
+    request(12'd120, slot_cycle(125, 0), -1, EXPECT_DISTANCE, 0, READY_ALWAYS);
+
     // in flight: slot 262 is read while its track frame arrives
     request(12'd262, slot_cycle(262, 10), -1, EXPECT_DISTANCE, 256, READY_RANDOM);
     // in flight and held while its own record replaces the old one
@@ -2034,6 +2055,19 @@
     request(12'd275, slot_cycle(277, 0), -1, EXPECT_ZERO, 0, READY_RANDOM);
     request(12'd280, slot_cycle(286, 0), -1, EXPECT_ZERO, 0, READY_RANDOM);
     request(12'd281, slot_cycle(290, 0), -1, EXPECT_DISTANCE, 0, READY_HOLD);
+
+    // Every address, with bx[11:8] of the request 0 to 15 above the record's.
+    // The empty slots after the last event clear one address each from 44
+    // on, so the sweep starts there and stays ahead of them.
+    /* verilator unroll_disable */
+    for (int k = 0; k < ADDRESSES; k++) begin
+      int address;
+      int stored;
+      address = (44 + k) % ADDRESSES;
+      stored = address < 44 ? 256 + address : address;
+      request(BX_W'(stored + 256 * (address % 16)), slot_cycle(291, 0), -1, EXPECT_MODEL, 0, READY_ALWAYS);
+    end
+
     request(12'd299, slot_cycle(305, 0), -1, EXPECT_DISTANCE, 0, READY_RANDOM);
     request(12'd43, slot_cycle(305, 0), -1, EXPECT_DISTANCE, BX_SLOTS - 256, READY_RANDOM);
 
@@ -2053,12 +2087,20 @@
       plan_event(k, 6, vertex_time(k), normal_event(rng_state));
     end
     request(12'd4095, -1, 4095, EXPECT_DISTANCE, 0, READY_ALWAYS);
+    // events 512, 1024 and 2048 crossings older than the records of bx 4095, 4094 and 4093
+    request(12'd3583, slot_cycle(4097, 0), -1, EXPECT_DISTANCE, BX_SLOTS - 512, READY_RANDOM);
+    request(12'd3070, slot_cycle(4097, 0), -1, EXPECT_DISTANCE, BX_SLOTS - 1024, READY_ALWAYS);
+    request(12'd2045, slot_cycle(4097, 0), -1, EXPECT_DISTANCE, BX_SLOTS - 2048, READY_RANDOM);
     request(12'd4, slot_cycle(4100, 5), -1, EXPECT_DISTANCE, 256, READY_RANDOM);
     request(12'd0, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 0, READY_RANDOM);
     request(12'd4095, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 0, READY_RANDOM);
     request(12'd4094, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 0, READY_HOLD);
     request(12'd3840, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, BX_SLOTS - 256, READY_RANDOM);
     request(12'd9, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 0, READY_RANDOM);
+    // records of bx 5, 6 and 7, after the wrap, 512, 1024 and 2048 crossings before the requested event
+    request(12'd517, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 512, READY_RANDOM);
+    request(12'd1030, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 1024, READY_HOLD);
+    request(12'd2055, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 2048, READY_ALWAYS);
     request(12'd3850, slot_cycle(4108, 0), -1, EXPECT_ZERO, 0, READY_RANDOM);
     check_counters();
     expect_count("records", result_count, 1 + 21 + 20);
@@ -2366,8 +2408,12 @@
     while (cycle < plan_end - 100) begin
       wait_cycles(random_range(60, 400));
       if (chance(60) && result_count > 0) begin
-        request(BX_W'(cycle / SLOT_CYCLES) - BX_W'(random_range(0, 300)), cycle + 1, -1, EXPECT_MODEL, 0,
-                chance(70) ? READY_RANDOM : READY_HOLD);
+        logic [BX_W-1:0] bx;
+        bx = BX_W'(cycle / SLOT_CYCLES) - BX_W'(random_range(0, 300));
+        if (chance(50)) begin
+          bx[BX_W-1:ADDR_W] = bx[BX_W-1:ADDR_W] ^ 4'(random_range(1, 15));
+        end
+        request(bx, cycle + 1, -1, EXPECT_MODEL, 0, chance(70) ? READY_RANDOM : READY_HOLD);
       end
       if (chance(25)) begin
         logic [11:0] address;
