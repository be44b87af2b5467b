--- a/tests/unit/kt_cdc_tb.sv
+++ b/tests/unit/kt_cdc_tb.sv
@@ -11,6 +11,8 @@
   localparam realtime HAZARD_MARGIN = 4.0;
   localparam realtime SETTLE_TIME = 300.0;
   localparam int SOAK_OPERATIONS = 600;
+  localparam int SHORT_RESET_READ_CASES = 60;
+  localparam realtime FIRST_COPY_AFTER_RESET = 36.0;
 
   // Clocks, with a pclk period a little above 10 ns so that the phase drifts
   logic clk = 1'b0;
@@ -106,7 +108,6 @@
     .rst             (rst),
     .pclk            (pclk),
     .prst            (prst),
-    .core_in_reset_apb(core_in_reset_apb),
     .record_count    (record_count),
     .drop_count      (drop_count),
     .record_count_apb(record_count_apb),
@@ -318,14 +319,14 @@
   end
 
   // The copies take the holding register at the pclk edge that raises the
-  // acknowledge, are cleared while either reset is seen, and keep their value
-  // at every other edge.
+  // acknowledge, are cleared while the APB reset or the core side's settling
+  // is seen, and keep their value at every other edge.
   logic [2*STATUS_W-1:0] copies_expected;
   bit copies_compare = 1'b0;
   int copy_edge_checks = 0;
 
   always @(posedge pclk) begin
-    if (prst === 1'b1 || u_status_cdc.core_in_reset_apb === 1'b1) begin
+    if (prst === 1'b1 || u_status_cdc.settling_apb === 1'b1) begin
       copies_expected = '0;
     end else if (u_status_cdc.request_apb === 1'b1 && u_status_cdc.acknowledge === 1'b0) begin
       copies_expected = {u_status_cdc.record_hold, u_status_cdc.drop_hold};
@@ -831,6 +832,9 @@
   int cut_transfer_core_resets = 0;
   int cut_transfer_apb_resets = 0;
   int nested_reset_cases = 0;
+  int short_resets_with_reads = 0;
+  bit short_reset_reading = 1'b0;
+  realtime oldest_short_reset_read = 0.0;
 
   always @(negedge presetn) begin
     reset_value_open = '{1'b1, 1'b1};
@@ -913,8 +917,13 @@
       $fatal(1, "t=%0t %s read %0d %s: the core last held it at t=%0t, %0.1f ns before the read completed, over %0.1f ns; it holds %0d since t=%0t",
              done_time, name, data, where, held, done_time - held, STATUS_AGE + pclk_period, now_value,
              history_start[history_start.size() - 1]);
-    end else if (done_time - held > oldest_read_value) begin
-      oldest_read_value = done_time - held;
+    end else begin
+      if (done_time - held > oldest_read_value) begin
+        oldest_read_value = done_time - held;
+      end
+      if (short_reset_reading && done_time - held > oldest_short_reset_read) begin
+        oldest_short_reset_read = done_time - held;
+      end
     end
     // a copy read before the APB reset has taken effect does not end the reset value
     if (data !== 32'h0 && presetn === 1'b1 && done_time > apb_rose_at + 4 * pclk_period) begin
@@ -967,6 +976,70 @@
     settle_and_check("status reads in a core reset");
   endtask
 
+  // Core resets shorter than one pclk period, at a random phase of both
+  // clocks, with the status registers read back to back from the first
+  // falling edge of pclk after the fall of rst_n. Such a reset can be over
+  // before a pclk edge samples it, and the first snapshot after it waits 31
+  // clk cycles, so the copy from before the reset is the one at risk of
+  // growing older than STATUS_AGE.
+  realtime last_snapshot = -1000.0;
+  bit first_copy_open = 1'b0;
+  realtime first_copy_least = 1.0e9;
+  realtime first_copy_most = 0.0;
+
+  always @(posedge clk) begin
+    if (u_status_cdc.snapshot === 1'b1) begin
+      last_snapshot = $realtime;
+    end
+  end
+
+  // Time from the rise of rst_n to the first copy of a snapshot taken after
+  // it. The snapshot's request rises at most 36 ns after rst_n and crosses in
+  // two pclk edges, and the copy is at the third.
+  always @(posedge pclk) begin
+    if (first_copy_open && rst_n === 1'b1 && last_snapshot > core_rose_at && u_status_cdc.request_apb === 1'b1
+        && u_status_cdc.acknowledge === 1'b0 && prst === 1'b0 && u_status_cdc.settling_apb === 1'b0) begin
+      first_copy_least = $realtime - core_rose_at < first_copy_least ? $realtime - core_rose_at : first_copy_least;
+      first_copy_most = $realtime - core_rose_at > first_copy_most ? $realtime - core_rose_at : first_copy_most;
+      first_copy_open = 1'b0;
+      if ($realtime - core_rose_at > FIRST_COPY_AFTER_RESET + 3 * pclk_period) begin
+        $fatal(1, "t=%0t first status copy after a core reset %0.1f ns after rst_n rose, over %0.1f ns", $realtime,
+               $realtime - core_rose_at, FIRST_COPY_AFTER_RESET + 3 * pclk_period);
+      end
+    end
+  end
+
+  task automatic short_core_reset_with_reads();
+    realtime width;
+    int after_before;
+    int reads_before;
+    width = 0.3 + $urandom_range(870) / 100.0;
+    after_before = reads_after_core_reset;
+    reads_before = reset_case_reads;
+    @(negedge pclk);
+    #($urandom_range(999) / 100.0);
+    fork
+      begin
+        rst_n = 1'b0;
+        #(width);
+        rst_n = 1'b1;
+        first_copy_open = 1'b1;
+      end
+    join_none
+    @(negedge pclk);
+    reset_case_active = 1'b1;
+    short_reset_reading = 1'b1;
+    status_reads_until(core_fell_at + 2 * STATUS_AGE);
+    reset_case_active = 1'b0;
+    short_reset_reading = 1'b0;
+    if (reset_case_reads - reads_before < 6 || reads_after_core_reset - after_before < 2) begin
+      $fatal(1, "t=%0t core reset of %0.2f ns: %0d status reads from its fall, %0d within %0.1f ns after it", $realtime,
+             width, reset_case_reads - reads_before, reads_after_core_reset - after_before, STATUS_AGE);
+    end
+    short_resets_with_reads++;
+    #($urandom_range(100));
+  endtask
+
   // APB reset between two reads with the counters moving, then reads back to
   // back from the first pclk edge after it
   task automatic apb_reset_with_reads(input realtime width);
@@ -1223,6 +1296,12 @@
       core_reset_with_reads();
     end
 
+    // status registers read from the fall of core resets shorter than one pclk period
+    repeat (SHORT_RESET_READ_CASES) begin
+      short_core_reset_with_reads();
+    end
+    settle_and_check("status reads from short core resets");
+
     // status registers read after APB resets of a few hundred ns and short ones
     apb_reset_with_reads(300.0);
     apb_reset_with_reads(250.0 + $urandom_range(100));
@@ -1309,16 +1388,20 @@
     $display("status reads in resets %0d: %0d in core resets after the counters cleared, %0d after core resets, %0d after APB resets, %0d of the APB reset value; oldest value read %0.1f ns; %0d register checks",
              reset_case_reads, reads_in_core_reset_cleared, reads_after_core_reset, reads_after_apb_reset,
              reset_value_reads, oldest_read_value, register_checks_in_resets);
+    $display("short core resets with status reads %0d: oldest value read %0.1f ns at completion, %0.1f ns at the response register; first copy %0.1f to %0.1f ns after rst_n rose",
+             short_resets_with_reads, oldest_short_reset_read, oldest_short_reset_read - pclk_period, first_copy_least,
+             first_copy_most);
     $display("configurations taken %0d: %0d first after core resets, %0d first after APB resets, %0d in APB resets",
              cfg_deliveries, cfg_first_after_core_reset, cfg_first_after_apb_reset, cfg_copies_in_apb_reset);
     $display("transfers in progress at a reset: %0d at core resets (%0d not yet copied), %0d at APB resets",
              transfers_cut_by_core_reset, transfers_cut_before_copy, transfers_cut_by_apb_reset);
     if (core_resets_with_reads < 3 || apb_resets_with_reads < 7 || cut_transfer_core_resets < 10
         || cut_transfer_apb_resets < 10 || nested_reset_cases < 8 || transfers_cut_before_copy == 0
-        || transfers_cut_by_apb_reset == 0) begin
-      $fatal(1, "reset cases not reached: %0d of 3 core resets and %0d of 7 APB resets with status reads, %0d of 10 and %0d of 10 resets in a transfer, %0d of 8 nested resets, %0d transfers cut by a core reset before the copy, %0d by an APB reset",
+        || transfers_cut_by_apb_reset == 0 || short_resets_with_reads < SHORT_RESET_READ_CASES) begin
+      $fatal(1, "reset cases not reached: %0d of 3 core resets and %0d of 7 APB resets with status reads, %0d of 10 and %0d of 10 resets in a transfer, %0d of 8 nested resets, %0d transfers cut by a core reset before the copy, %0d by an APB reset, %0d of %0d short core resets with status reads",
              core_resets_with_reads, apb_resets_with_reads, cut_transfer_core_resets, cut_transfer_apb_resets,
-             nested_reset_cases, transfers_cut_before_copy, transfers_cut_by_apb_reset);
+             nested_reset_cases, transfers_cut_before_copy, transfers_cut_by_apb_reset, short_resets_with_reads,
+             SHORT_RESET_READ_CASES);
     end
     if (copy_errors != 0) begin
       $fatal(1, "%0d transfers did not copy the configuration exactly once", copy_errors);
