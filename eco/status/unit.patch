--- a/tests/unit/kt_cdc_tb.sv
+++ b/tests/unit/kt_cdc_tb.sv
@@ -106,6 +106,7 @@
     .rst             (rst),
     .pclk            (pclk),
     .prst            (prst),
+    .core_in_reset_apb(core_in_reset_apb),
     .record_count    (record_count),
     .drop_count      (drop_count),
     .record_count_apb(record_count_apb),
@@ -170,6 +171,21 @@
     return 1'b0;
   endfunction
 
+  // Last time, at or before the given one, at which the core held the value
+  // (under mask), or -1e9 if the kept history does not show it there. A value
+  // is held from the clk edge that loads it to the edge that replaces it.
+  function automatic realtime last_held(logic [31:0] value, logic [31:0] mask, realtime at);
+    for (int i = history_value.size() - 1; i >= 0; i--) begin
+      if (history_start[i] <= at && (history_value[i] & mask) === (value & mask)) begin
+        if (i == history_value.size() - 1 || history_start[i + 1] > at) begin
+          return at;
+        end
+        return history_start[i + 1];
+      end
+    end
+    return -1.0e9;
+  endfunction
+
   // Status registers are never older than STATUS_AGE outside resets
   realtime status_check_from = 0.0;
 
@@ -301,6 +317,34 @@
     cfg_valid_falls++;
   end
 
+  // The copies take the holding register at the pclk edge that raises the
+  // acknowledge, are cleared while either reset is seen, and keep their value
+  // at every other edge.
+  logic [2*STATUS_W-1:0] copies_expected;
+  bit copies_compare = 1'b0;
+  int copy_edge_checks = 0;
+
+  always @(posedge pclk) begin
+    if (prst === 1'b1 || u_status_cdc.core_in_reset_apb === 1'b1) begin
+      copies_expected = '0;
+    end else if (u_status_cdc.request_apb === 1'b1 && u_status_cdc.acknowledge === 1'b0) begin
+      copies_expected = {u_status_cdc.record_hold, u_status_cdc.drop_hold};
+    end else begin
+      copies_expected = {record_count_apb, drop_count_apb};
+    end
+    copies_compare = scan_mode === 1'b0;
+  end
+
+  always @(negedge pclk) begin
+    if (copies_compare) begin
+      if ({record_count_apb, drop_count_apb} !== copies_expected) begin
+        $fatal(1, "t=%0t status copies %h after the pclk edge, expected %h", $realtime,
+               {record_count_apb, drop_count_apb}, copies_expected);
+      end
+      copy_edge_checks++;
+    end
+  end
+
   // Reset synchronizers: assertion two edges after the port, release four edges after it.
   // A port change in the same time step as a clock edge may count either way,
   // so the check skips it until the next change.
@@ -447,6 +491,121 @@
     endcase
   endfunction
 
+  // Times of the last edges of the reset ports
+  realtime core_fell_at = -1.0;
+  realtime core_rose_at = -1.0;
+  realtime apb_fell_at = -1.0;
+  realtime apb_rose_at = -1.0;
+
+  always @(negedge rst_n) begin
+    core_fell_at = $realtime;
+  end
+
+  always @(posedge rst_n) begin
+    core_rose_at = $realtime;
+  end
+
+  // Configurations that the core takes
+  // Each copy takes the shadow as it stands. Once an APB reset has ended that
+  // is the defaults or a later write, never the shadow from before the reset,
+  // and the first copy after a core reset takes the shadow with the writes
+  // made during the reset, never one held for a transfer that the reset cut
+  // off. Only a copy while the APB side is still in reset may take the
+  // shadow from before it, or the defaults. A copy is seen at the clk edge and
+  // its value half a period later, with the model's shadow.
+  config_t shadow_before_apb_reset;
+  config_t cfg_last;
+  logic cfg_valid_last = 1'b0;
+  bit copy_pending = 1'b0;
+  bit copy_in_apb_reset = 1'b0;
+  bit core_reset_since_copy = 1'b0;
+  bit apb_reset_since_copy = 1'b0;
+  int cfg_deliveries = 0;
+  int cfg_first_after_core_reset = 0;
+  int cfg_first_after_apb_reset = 0;
+  int cfg_copies_in_apb_reset = 0;
+  int transfers_cut_by_core_reset = 0;
+  int transfers_cut_before_copy = 0;
+  int transfers_cut_by_apb_reset = 0;
+
+  // transfers in progress when a reset takes effect, and those that the
+  // core had not copied yet
+  always @(posedge rst) begin
+    if (!scan_mode && transfer_busy === 1'b1) begin
+      transfers_cut_by_core_reset++;
+      if (u_config_cdc.copy !== 1'b1 && u_config_cdc.acknowledge !== 1'b1) begin
+        transfers_cut_before_copy++;
+      end
+    end
+  end
+
+  always @(posedge prst) begin
+    if (!scan_mode && transfer_busy === 1'b1) begin
+      transfers_cut_by_apb_reset++;
+    end
+  end
+
+  always @(negedge presetn) begin
+    apb_fell_at = $realtime;
+    shadow_before_apb_reset = model_shadow;
+    apb_reset_since_copy = 1'b1;
+  end
+
+  always @(posedge presetn) begin
+    apb_rose_at = $realtime;
+  end
+
+  always @(negedge rst_n) begin
+    core_reset_since_copy = 1'b1;
+  end
+
+  always @(posedge clk) begin
+    if (u_config_cdc.copy === 1'b1) begin
+      copy_pending = 1'b1;
+      copy_in_apb_reset = prst !== 1'b0;
+    end
+  end
+
+  always @(negedge clk) begin
+    if (!scan_mode && (copy_pending || cfg !== cfg_last || (cfg_valid === 1'b1 && cfg_valid_last !== 1'b1))) begin
+      if (cfg_valid !== 1'b1) begin
+        $fatal(1, "t=%0t core configuration changed to %h with cfg_valid %b", $realtime, cfg, cfg_valid);
+      end
+      if (copy_in_apb_reset) begin
+        if (cfg !== model_shadow && cfg !== shadow_before_apb_reset) begin
+          $fatal(1, "t=%0t core took configuration %h in an APB reset: neither the shadow from before it %h nor the defaults %h",
+                 $realtime, cfg, shadow_before_apb_reset, model_shadow);
+        end
+        cfg_copies_in_apb_reset++;
+      end else begin
+        if (cfg !== model_shadow && apb_reset_since_copy && cfg === shadow_before_apb_reset) begin
+          $fatal(1, "t=%0t core took the shadow from before the APB reset, %h, %0.1f ns after presetn rose; the shadow is %h",
+                 $realtime, cfg, $realtime - apb_rose_at, model_shadow);
+        end
+        if (cfg !== model_shadow && core_reset_since_copy) begin
+          $fatal(1, "t=%0t first configuration after the core reset (rst_n rose at t=%0t) is %h; the shadow is %h",
+                 $realtime, core_rose_at, cfg, model_shadow);
+        end
+        if (cfg !== model_shadow) begin
+          $fatal(1, "t=%0t core took configuration %h; the shadow is %h (%s)", $realtime, cfg, model_shadow,
+                 reset_context($realtime));
+        end
+        if (core_reset_since_copy) begin
+          cfg_first_after_core_reset++;
+        end
+        if (apb_reset_since_copy && presetn === 1'b1) begin
+          cfg_first_after_apb_reset++;
+          apb_reset_since_copy = 1'b0;
+        end
+        core_reset_since_copy = 1'b0;
+      end
+      cfg_deliveries++;
+    end
+    cfg_last = cfg;
+    cfg_valid_last = cfg_valid;
+    copy_pending = 1'b0;
+  end
+
   // APB master, called just after a falling edge of pclk
   realtime done_time;
   int extra_waits;
@@ -649,6 +808,271 @@
     end
   endtask
 
+  // Status reads through resets
+  // A core reset clears the counters, and both status registers are copies
+  // at most STATUS_AGE old whatever the resets do. The slave registers its
+  // response, so a read returns the register as it stood one pclk edge
+  // before the transfer completes: the core must have held the value read at
+  // some time in the STATUS_AGE plus one pclk period before completion.
+  // After an APB reset the registers hold their reset value, 0, until the
+  // crossing's first copy, which is due STATUS_AGE after the reset
+  // synchronizer releases, four pclk edges after presetn rises. A value
+  // other than 0 read after that release ends the reset value.
+  realtime reset_value_until = -1.0;
+  bit reset_value_open [2] = '{1'b0, 1'b0};
+  realtime oldest_read_value = 0.0;
+  int reset_case_reads = 0;
+  int reads_in_core_reset_cleared = 0;
+  int reads_after_core_reset = 0;
+  int reads_after_apb_reset = 0;
+  int reset_value_reads = 0;
+  int core_resets_with_reads = 0;
+  int apb_resets_with_reads = 0;
+  int cut_transfer_core_resets = 0;
+  int cut_transfer_apb_resets = 0;
+  int nested_reset_cases = 0;
+
+  always @(negedge presetn) begin
+    reset_value_open = '{1'b1, 1'b1};
+    reset_value_until = 1.0e9;
+  end
+
+  always @(posedge presetn) begin
+    reset_value_until = $realtime + 5 * pclk_period + STATUS_AGE;
+  end
+
+  // In these cases the registers are also checked at every pclk edge, with
+  // no pause after a reset: the core held the pair within STATUS_AGE, or
+  // both read 0 after an APB reset until the first copy has replaced them.
+  bit reset_case_active = 1'b0;
+  bit registers_replaced = 1'b1;
+  int register_checks_in_resets = 0;
+
+  always @(negedge presetn) begin
+    registers_replaced = 1'b0;
+  end
+
+  always @(posedge pclk) begin
+    if (reset_case_active && !scan_mode) begin
+      if (presetn === 1'b1 && $realtime > apb_rose_at + 4 * pclk_period && {record_count_apb, drop_count_apb} !== '0) begin
+        registers_replaced = 1'b1;
+      end
+      if (!({record_count_apb, drop_count_apb} === '0 && !registers_replaced
+            && (presetn !== 1'b1 || $realtime <= apb_rose_at + 4 * pclk_period + STATUS_AGE))
+          && !held_since({record_count_apb, drop_count_apb}, '1, $realtime - STATUS_AGE)) begin
+        $fatal(1, "t=%0t status registers RECORD_COUNT %0d and DROP_COUNT %0d %s: the core did not hold the pair in the last %0.1f ns; it holds %0d, %0d",
+               $realtime, record_count_apb, drop_count_apb, reset_context($realtime), STATUS_AGE, record_count,
+               drop_count);
+      end
+      register_checks_in_resets++;
+    end
+  end
+
+  function automatic string reset_context(realtime at);
+    if (rst_n !== 1'b1) begin
+      return $sformatf("in a core reset, %0.1f ns after rst_n fell", at - core_fell_at);
+    end
+    if (presetn !== 1'b1) begin
+      return $sformatf("in an APB reset, %0.1f ns after presetn fell", at - apb_fell_at);
+    end
+    if (core_rose_at >= apb_rose_at) begin
+      return $sformatf("%0.1f ns after rst_n rose from a core reset of %0.1f ns", at - core_rose_at,
+                       core_rose_at - core_fell_at);
+    end
+    return $sformatf("%0.1f ns after presetn rose from an APB reset of %0.1f ns", at - apb_rose_at,
+                     apb_rose_at - apb_fell_at);
+  endfunction
+
+  task automatic read_status_checked(input bit drops);
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] mask;
+    logic [15:0] now_value;
+    realtime held;
+    realtime oldest;
+    string name;
+    string where;
+    name = drops ? "DROP_COUNT" : "RECORD_COUNT";
+    mask = drops ? 32'h0000_ffff : 32'hffff_0000;
+    apb_read(drops ? ADDR_DROP_COUNT : ADDR_RECORD_COUNT, data);
+    where = reset_context(done_time);
+    reset_case_reads++;
+    if (data[31:16] !== 16'h0) begin
+      $fatal(1, "t=%0t %s read %h %s: upper bits set", done_time, name, data, where);
+    end
+    value = drops ? {16'h0, data[15:0]} : {data[15:0], 16'h0};
+    now_value = drops ? history_value[history_value.size() - 1][15:0] : history_value[history_value.size() - 1][31:16];
+    oldest = done_time - STATUS_AGE - pclk_period;
+    held = last_held(value, mask, done_time);
+    if (data === 32'h0 && reset_value_open[drops] && done_time <= reset_value_until) begin
+      reset_value_reads++;
+    end else if (held < -1.0e8) begin
+      $fatal(1, "t=%0t %s read %0d %s: the core never held it in the last 1000 ns; it holds %0d since t=%0t",
+             done_time, name, data, where, now_value, history_start[history_start.size() - 1]);
+    end else if (held < oldest) begin
+      $fatal(1, "t=%0t %s read %0d %s: the core last held it at t=%0t, %0.1f ns before the read completed, over %0.1f ns; it holds %0d since t=%0t",
+             done_time, name, data, where, held, done_time - held, STATUS_AGE + pclk_period, now_value,
+             history_start[history_start.size() - 1]);
+    end else if (done_time - held > oldest_read_value) begin
+      oldest_read_value = done_time - held;
+    end
+    // a copy read before the APB reset has taken effect does not end the reset value
+    if (data !== 32'h0 && presetn === 1'b1 && done_time > apb_rose_at + 4 * pclk_period) begin
+      reset_value_open[drops] = 1'b0;
+    end
+    if (rst_n === 1'b0 && done_time > core_fell_at + 4 * CLK_PERIOD + STATUS_AGE + pclk_period) begin
+      reads_in_core_reset_cleared++;
+    end
+    if (rst_n === 1'b1 && core_rose_at > 0.0 && done_time - core_rose_at <= STATUS_AGE) begin
+      reads_after_core_reset++;
+    end
+    if (presetn === 1'b1 && apb_rose_at > 0.0 && done_time - apb_rose_at <= 2 * STATUS_AGE) begin
+      reads_after_apb_reset++;
+    end
+  endtask
+
+  // RECORD_COUNT and DROP_COUNT read in turn, back to back
+  task automatic status_reads_until(input realtime end_time);
+    while ($realtime < end_time) begin
+      read_status_checked(1'b0);
+      read_status_checked(1'b1);
+    end
+  endtask
+
+  // Core reset of about two microseconds with the status registers read
+  // through it and for STATUS_AGE and more after it
+  task automatic core_reset_with_reads();
+    realtime width;
+    int cleared_before;
+    int after_before;
+    width = 1800.0 + $urandom_range(600);
+    cleared_before = reads_in_core_reset_cleared;
+    after_before = reads_after_core_reset;
+    fork
+      begin
+        #(40.0 + $urandom_range(3000) / 100.0);
+        rst_n = 1'b0;
+        #(width);
+        rst_n = 1'b1;
+      end
+    join_none
+    reset_case_active = 1'b1;
+    status_reads_until($realtime + 70.0 + width + 3 * STATUS_AGE);
+    reset_case_active = 1'b0;
+    if (reads_in_core_reset_cleared - cleared_before < 40 || reads_after_core_reset - after_before < 2) begin
+      $fatal(1, "t=%0t core reset of %0.1f ns: %0d status reads in it after the counters cleared, %0d after it",
+             $realtime, width, reads_in_core_reset_cleared - cleared_before, reads_after_core_reset - after_before);
+    end
+    core_resets_with_reads++;
+    settle_and_check("status reads in a core reset");
+  endtask
+
+  // APB reset between two reads with the counters moving, then reads back to
+  // back from the first pclk edge after it
+  task automatic apb_reset_with_reads(input realtime width);
+    int after_before;
+    after_before = reads_after_apb_reset;
+    reset_case_active = 1'b1;
+    status_reads_until($realtime + 60.0 + $urandom_range(60));
+    #($urandom_range(999) / 100.0);
+    presetn = 1'b0;
+    apb_resets++;
+    #(width);
+    presetn = 1'b1;
+    @(negedge pclk);
+    status_reads_until($realtime + 3 * STATUS_AGE);
+    reset_case_active = 1'b0;
+    if (reads_after_apb_reset - after_before < 4) begin
+      $fatal(1, "t=%0t APB reset of %0.1f ns: %0d status reads after it", $realtime, width,
+             reads_after_apb_reset - after_before);
+    end
+    apb_resets_with_reads++;
+    settle_and_check("status reads after an APB reset");
+  endtask
+
+  // A core reset that cuts off the transfer of a write, with writes in the
+  // reset: the first configuration after it is the shadow as it stands
+  task automatic core_reset_in_transfer();
+    int first_before;
+    first_before = cfg_first_after_core_reset;
+    fork
+      apb_write(random_config_address(), $urandom);
+      begin
+        #(15.0 + $urandom_range(3500) / 100.0);
+        rst_n = 1'b0;
+      end
+    join
+    while (core_in_reset_apb !== 1'b1) begin
+      @(negedge pclk);
+    end
+    repeat ($urandom_range(1, 3)) begin
+      apb_write(random_config_address(), $urandom);
+      writes_in_core_reset++;
+    end
+    #($urandom_range(100));
+    @(negedge pclk);
+    rst_n = 1'b1;
+    wait_core_release_apb();
+    settle_and_check("core reset in a transfer");
+    if (cfg_first_after_core_reset == first_before) begin
+      $fatal(1, "t=%0t no configuration reached the core after a core reset that cut off a transfer", $realtime);
+    end
+    cut_transfer_core_resets++;
+  endtask
+
+  // An APB reset that cuts off the transfer of a write: once it has ended
+  // the core takes the defaults
+  task automatic apb_reset_in_transfer();
+    int first_before;
+    first_before = cfg_first_after_apb_reset;
+    apb_write(random_config_address(), $urandom);
+    #($urandom_range(3000) / 100.0);
+    presetn = 1'b0;
+    apb_resets++;
+    #(20.0 + $urandom_range(80));
+    presetn = 1'b1;
+    wait_apb_release();
+    settle_and_check("APB reset in a transfer");
+    if (cfg_first_after_apb_reset == first_before) begin
+      $fatal(1, "t=%0t no configuration reached the core after an APB reset that cut off a transfer", $realtime);
+    end
+    cut_transfer_apb_resets++;
+  endtask
+
+  // An APB reset inside a core reset, or a core reset inside an APB reset,
+  // each started during the transfer of a write: the core ends with the
+  // defaults, and no copy after the APB reset takes the shadow from before it
+  task automatic reset_in_reset(input bit apb_inside);
+    apb_write(random_config_address(), $urandom);
+    #($urandom_range(3000) / 100.0);
+    if (apb_inside) begin
+      rst_n = 1'b0;
+      #(40.0 + $urandom_range(100));
+      presetn = 1'b0;
+      apb_resets++;
+      #(20.0 + $urandom_range(60));
+      presetn = 1'b1;
+      #($urandom_range(100));
+      rst_n = 1'b1;
+    end else begin
+      presetn = 1'b0;
+      apb_resets++;
+      #(20.0 + $urandom_range(40));
+      rst_n = 1'b0;
+      #(2.0 + $urandom_range(60));
+      rst_n = 1'b1;
+      #($urandom_range(40));
+      presetn = 1'b1;
+    end
+    #(SETTLE_TIME);
+    @(negedge pclk);
+    if (model_shadow !== DEFAULT_CONFIG) begin
+      $fatal(1, "t=%0t model shadow %h is not the defaults after an APB reset", $realtime, model_shadow);
+    end
+    check_core_config(apb_inside ? "APB reset in a core reset" : "core reset in an APB reset");
+    nested_reset_cases++;
+  endtask
+
   initial begin
     logic [31:0] data;
     logic error;
@@ -794,6 +1218,30 @@
       settle_and_check("write during an APB reset");
     end
 
+    // status registers read through long core resets and after them
+    repeat (3) begin
+      core_reset_with_reads();
+    end
+
+    // status registers read after APB resets of a few hundred ns and short ones
+    apb_reset_with_reads(300.0);
+    apb_reset_with_reads(250.0 + $urandom_range(100));
+    apb_reset_with_reads(100.0);
+    apb_reset_with_reads(40.0);
+    apb_reset_with_reads(12.0);
+    apb_reset_with_reads(5.0);
+    apb_reset_with_reads(2.0);
+
+    // configuration transfers cut off by the other side's reset
+    repeat (10) begin
+      core_reset_in_transfer();
+      apb_reset_in_transfer();
+    end
+    repeat (4) begin
+      reset_in_reset(1'b1);
+      reset_in_reset(1'b0);
+    end
+
     // mixed soak
     for (int op = 0; op < SOAK_OPERATIONS; op++) begin
       int choice;
@@ -850,20 +1298,34 @@
       $fatal(1, "scan mode: resets %b %b do not follow the ports", rst, prst);
     end
 
-    $display("pclk period %0.3f ns, core copies %0d, status copies %0d, status checks %0d", pclk_period,
-             core_copies, status_copies, status_checks);
+    $display("pclk period %0.3f ns, core copies %0d, status copies %0d, status checks %0d, copy edge checks %0d",
+             pclk_period, core_copies, status_copies, status_checks, copy_edge_checks);
     $display("waited writes %0d, writes in core reset %0d, first-cycle writes %0d after core and %0d after APB resets",
              waited_writes, writes_in_core_reset, first_cycle_writes_core, first_cycle_writes_apb);
     $display("core resets %0d short and %0d long, APB resets %0d (%0d with a write), error responses %0d",
              short_core_resets, long_core_resets, apb_resets, writes_during_apb_reset, error_responses);
     $display("transfers %0d whole and %0d cut by a core reset, %0d copies after a reset in a transfer", transfers_whole,
              transfers_cut, copies_after_reset);
+    $display("status reads in resets %0d: %0d in core resets after the counters cleared, %0d after core resets, %0d after APB resets, %0d of the APB reset value; oldest value read %0.1f ns; %0d register checks",
+             reset_case_reads, reads_in_core_reset_cleared, reads_after_core_reset, reads_after_apb_reset,
+             reset_value_reads, oldest_read_value, register_checks_in_resets);
+    $display("configurations taken %0d: %0d first after core resets, %0d first after APB resets, %0d in APB resets",
+             cfg_deliveries, cfg_first_after_core_reset, cfg_first_after_apb_reset, cfg_copies_in_apb_reset);
+    $display("transfers in progress at a reset: %0d at core resets (%0d not yet copied), %0d at APB resets",
+             transfers_cut_by_core_reset, transfers_cut_before_copy, transfers_cut_by_apb_reset);
+    if (core_resets_with_reads < 3 || apb_resets_with_reads < 7 || cut_transfer_core_resets < 10
+        || cut_transfer_apb_resets < 10 || nested_reset_cases < 8 || transfers_cut_before_copy == 0
+        || transfers_cut_by_apb_reset == 0) begin
+      $fatal(1, "reset cases not reached: %0d of 3 core resets and %0d of 7 APB resets with status reads, %0d of 10 and %0d of 10 resets in a transfer, %0d of 8 nested resets, %0d transfers cut by a core reset before the copy, %0d by an APB reset",
+             core_resets_with_reads, apb_resets_with_reads, cut_transfer_core_resets, cut_transfer_apb_resets,
+             nested_reset_cases, transfers_cut_before_copy, transfers_cut_by_apb_reset);
+    end
     if (copy_errors != 0) begin
       $fatal(1, "%0d transfers did not copy the configuration exactly once", copy_errors);
     end
     if (waited_writes < 10 || writes_in_core_reset == 0 || first_cycle_writes_core < 6 || first_cycle_writes_apb < 8
         || short_core_resets < 24 || writes_during_apb_reset < 3 || status_checks < 1000 || transfers_whole < 300
-        || transfers_cut < 20 || copies_after_reset < 5) begin
+        || transfers_cut < 20 || copies_after_reset < 5 || copy_edge_checks < 1000) begin
       $fatal(1, "a test case was not reached");
     end
     $display("UNIT PASS");
