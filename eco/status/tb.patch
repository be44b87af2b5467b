--- a/tb/kt_trg_tb.sv
+++ b/tb/kt_trg_tb.sv
@@ -36,6 +36,21 @@
   // allows this long before an event must see it.
   localparam real RESEND_NS = 150.0;
 
+  // RECORD_COUNT and DROP_COUNT are copies at most STATUS_AGE_NS old. A read
+  // returns the register as it stood one pclk edge before the transfer
+  // completes, because the slave registers its response. The counters change
+  // within STATUS_LAG_CYCLES of the cycle in which the bench sees a record or
+  // a drop at the ports: a stream beat passes the input register before it is
+  // counted, a record is counted with the output register that carries it,
+  // and a drop at record assembly is seen by the bench in the cycle after the
+  // record would have left. A core reset clears the counters at the
+  // STATUS_CLEAR_CYCLES-th clk edge after rst_n falls (two edges to assert the
+  // synchronized reset, one to clear).
+  localparam real STATUS_AGE_NS = 100.0;
+  localparam int STATUS_LAG_CYCLES = 3;
+  localparam int STATUS_CLEAR_CYCLES = 3;
+  localparam real STATUS_OPEN_NS = 1.0e12;
+
   localparam int EXPECT_MODEL = 0;
   localparam int EXPECT_ZERO = 1;
   localparam int EXPECT_DISTANCE = 2;
@@ -283,6 +298,33 @@
   real apb_rise_ns;
   real apb_end_ns;
 
+  // counter history and status reads (test status_reset)
+  typedef struct {
+    int records;
+    int drops;
+    real from_ns;
+    real to_ns;
+  } status_span_t;
+
+  status_span_t status_spans [$];
+  bit status_tracking;
+  bit status_reading;
+  bit status_reader_idle;
+  real core_fall_ns;
+  real core_rise_ns;
+  real apb_fall_ns;
+  bit status_reset_value_open [2];
+  real status_reset_value_until;
+  string status_phase;
+  int status_phase_reads;
+  int status_phase_stale;
+  int status_reads;
+  int status_reset_value_reads;
+  int status_reads_cleared;
+  int status_reads_after_core;
+  int status_reads_after_apb;
+  real status_oldest_ns;
+
   // APB order for the server and its outcome
   bit apb_busy;
   bit apb_order_write;
@@ -785,6 +827,8 @@
   // core reset bookkeeping
   function automatic void core_reset_fall();
     core_reset_low = 1'b1;
+    core_fall_ns = $realtime;
+    status_core_reset();
     core_reset_cycle = cycle;
     core_flush_cycle = cycle + RESET_GRACE;
     /* verilator unroll_disable */
@@ -798,6 +842,7 @@
 
   function automatic void core_reset_rise();
     core_reset_low = 1'b0;
+    core_rise_ns = $realtime;
     core_quiet = 1'b0;
     core_release_cycle = cycle + RESET_RELEASE;
     push_version(DEFAULT_CONFIG, 1'b1, $realtime, $realtime);
@@ -1021,6 +1066,51 @@
     return mark;
   endfunction
 
+  // The span of each pair of counts opens STATUS_LAG_CYCLES before the cycle in
+  // which the bench counts the record or drop that makes it, and closes as
+  // late after the next one. Between the fall of rst_n and the flush of the
+  // bench's model the counts are those of status_core_reset.
+  function automatic void mark_status();
+    status_span_t span;
+    real lag;
+    if (!status_tracking || core_reset_low || core_flush_cycle >= 0) begin
+      return;
+    end
+    if (status_spans.size() != 0 && status_spans[$].records == model_records && status_spans[$].drops == model_drops) begin
+      return;
+    end
+    lag = real'(STATUS_LAG_CYCLES) * period_ns;
+    if (status_spans.size() != 0) begin
+      status_spans[$].to_ns = $realtime + lag;
+    end
+    span.records = model_records;
+    span.drops = model_drops;
+    span.from_ns = $realtime - lag;
+    span.to_ns = STATUS_OPEN_NS;
+    status_spans.push_back(span);
+    while (status_spans.size() > 2 && status_spans[1].to_ns < $realtime - 5000.0) begin
+      void'(status_spans.pop_front());
+    end
+  endfunction
+
+  // at the fall of rst_n: the counts before it end at the clearing edge
+  function automatic void status_core_reset();
+    status_span_t span;
+    real cleared;
+    if (!status_tracking) begin
+      return;
+    end
+    cleared = $realtime + real'(STATUS_CLEAR_CYCLES + 1) * period_ns;
+    if (status_spans.size() != 0 && status_spans[$].to_ns > cleared) begin
+      status_spans[$].to_ns = cleared;
+    end
+    span.records = 0;
+    span.drops = 0;
+    span.from_ns = $realtime;
+    span.to_ns = STATUS_OPEN_NS;
+    status_spans.push_back(span);
+  endfunction
+
   always @(negedge clk) begin
     if (errors >= MAX_ERRORS) begin
       finish_run();
@@ -1037,6 +1127,7 @@
     drive_streams();
     drive_readout();
     mark_counts();
+    mark_status();
     ->cycle_done;
   end
 
@@ -2428,6 +2519,245 @@
     $display("random: %0d records, %0d drops over %0d slots", model_records, model_drops, slots);
   endtask
 
+  // Status registers through resets
+  // Every read of RECORD_COUNT and DROP_COUNT is checked against the counter
+  // history: the counters must have held the value read at some time in the
+  // STATUS_AGE_NS and one pclk period before the read completed. After an
+  // APB reset the registers hold their reset value, 0, until the first copy,
+  // which is due STATUS_AGE_NS after the APB reset synchronizer releases (four
+  // pclk edges after presetn rises); a value other than 0 read after that
+  // release ends the reset value.
+
+  function automatic string status_context(real at);
+    if (core_reset_low) begin
+      return $sformatf("in the core reset, %0.1f ns after rst_n fell", at - core_fall_ns);
+    end
+    if (apb_reset_low) begin
+      return $sformatf("in the APB reset, %0.1f ns after presetn fell", at - apb_fall_ns);
+    end
+    if (core_rise_ns >= 0.0 && core_rise_ns >= apb_rise_ns && at - core_rise_ns < 1000.0) begin
+      return $sformatf("%0.1f ns after rst_n rose from a core reset of %0.1f ns", at - core_rise_ns,
+                       core_rise_ns - core_fall_ns);
+    end
+    if (apb_fall_ns >= 0.0 && apb_rise_ns > core_rise_ns && at - apb_rise_ns < 1000.0) begin
+      return $sformatf("%0.1f ns after presetn rose from an APB reset of %0.1f ns", at - apb_rise_ns,
+                       apb_rise_ns - apb_fall_ns);
+    end
+    return "with no reset near";
+  endfunction
+
+  // last time, at or before at, at which the counter may have held the
+  // value; -1 if the kept history does not show it
+  function automatic real status_last_held(bit drops, logic [31:0] value, real at);
+    real last;
+    int count;
+    last = -1.0;
+    foreach (status_spans[i]) begin
+      count = drops ? status_spans[i].drops : status_spans[i].records;
+      if ((32'(count) & 32'((1 << STATUS_W) - 1)) == value && status_spans[i].from_ns <= at) begin
+        if (status_spans[i].to_ns >= at) begin
+          last = at;
+        end else if (status_spans[i].to_ns > last) begin
+          last = status_spans[i].to_ns;
+        end
+      end
+    end
+    return last;
+  endfunction
+
+  task automatic status_read(bit drops);
+    logic [31:0] data;
+    string name;
+    string where;
+    real at;
+    real held;
+    real allowed;
+    int now_count;
+    name = drops ? "DROP_COUNT" : "RECORD_COUNT";
+    apb_read(drops ? ADDR_DROP_COUNT : ADDR_RECORD_COUNT, data);
+    at = apb_done_ns;
+    where = status_context(at);
+    status_reads++;
+    status_phase_reads++;
+    allowed = STATUS_AGE_NS + 2.0 * PCLK_HALF_NS;
+    held = status_last_held(drops, data, at);
+    now_count = drops ? status_spans[$].drops : status_spans[$].records;
+    if (data === 32'h0 && status_reset_value_open[drops] && at <= status_reset_value_until) begin
+      status_reset_value_reads++;
+    end else if (held < 0.0 || held < at - allowed) begin
+      status_phase_stale++;
+      if (status_phase_stale == 1) begin
+        if (held < 0.0) begin
+          fail($sformatf("%s read %0d at %0.1f ns, %s: the counter did not hold %0d in the last 5000 ns; it counts %0d since %0.1f ns",
+                         name, data, at, where, data, now_count, status_spans[$].from_ns));
+        end else begin
+          fail($sformatf("%s read %0d at %0.1f ns, %s: the counter last held %0d at %0.1f ns, %0.1f ns before the read, over %0.1f ns; it counts %0d since %0.1f ns",
+                         name, data, at, where, data, held, at - held, allowed, now_count, status_spans[$].from_ns));
+        end
+      end
+    end else if (at - held > status_oldest_ns) begin
+      status_oldest_ns = at - held;
+    end
+    if (data !== 32'h0 && !apb_reset_low && at > apb_rise_ns + 8.0 * PCLK_HALF_NS) begin
+      status_reset_value_open[drops] = 1'b0;
+    end
+    if (core_reset_low && at > core_fall_ns + real'(STATUS_CLEAR_CYCLES + 1) * period_ns + allowed) begin
+      status_reads_cleared++;
+    end
+    if (!core_reset_low && core_rise_ns >= 0.0 && at - core_rise_ns <= STATUS_AGE_NS) begin
+      status_reads_after_core++;
+    end
+    if (!apb_reset_low && apb_fall_ns >= 0.0 && at - apb_rise_ns <= 2.0 * STATUS_AGE_NS) begin
+      status_reads_after_apb++;
+    end
+  endtask
+
+  // RECORD_COUNT and DROP_COUNT read in turn, back to back, until stopped
+  task automatic status_reader();
+    while (status_reading) begin
+      status_read(1'b0);
+      status_read(1'b1);
+    end
+    status_reader_idle = 1'b1;
+  endtask
+
+  // a phase of the reads ends with a count of the stale ones
+  function automatic void status_phase_end();
+    if (status_phase_stale > 0) begin
+      fail($sformatf("%s: %0d of %0d reads of RECORD_COUNT and DROP_COUNT were older than %0.1f ns", status_phase,
+                     status_phase_stale, status_phase_reads, STATUS_AGE_NS + 2.0 * PCLK_HALF_NS));
+    end
+  endfunction
+
+  function automatic void status_phase_start(string name);
+    status_phase_end();
+    status_phase = name;
+    status_phase_reads = 0;
+    status_phase_stale = 0;
+  endfunction
+
+  task automatic status_apb_reset(real width_ns);
+    int records_before;
+    records_before = model_records;
+    apb_fall_ns = $realtime;
+    status_reset_value_open = '{1'b1, 1'b1};
+    status_reset_value_until = STATUS_OPEN_NS;
+    pulse_apb_reset(width_ns);
+    status_reset_value_until = $realtime + 10.0 * PCLK_HALF_NS + STATUS_AGE_NS;
+    if (width_ns >= 200.0 && model_records == records_before) begin
+      fail($sformatf("no record during an APB reset of %0.1f ns, so a stale count would not show", width_ns));
+    end
+  endtask
+
+  // a slot of traffic: an event, alone or with a drop, or a track frame
+  // without a jet frame; each drop is of a kind counted at the ports
+  function automatic void plan_status_slot(int slot, int jet_offset);
+    event_data_t one;
+    int kind;
+    int vertex_at;
+    one = normal_event(rng_state);
+    vertex_at = slot == 0 ? slot_cycle(0, -2) : vertex_time(slot);
+    kind = slot == 0 ? 0 : random_range(0, 99);
+    if (kind < 15) begin
+      // no jet frame: dropped at offset 22
+      plan_event(slot, -1, vertex_at, one);
+    end else begin
+      plan_event(slot, jet_offset, vertex_at, one);
+      if (kind < 30) begin
+        // jet start at offset 23, rejected
+        plan_jet_frame(slot_cycle(slot, 23), random_jets(rng_state, 50), 1, -1, 1'b0);
+      end else if (kind < 45) begin
+        // off-grid track start at offset 24
+        plan_track_frame(slot_cycle(slot, 24), random_tracks(rng_state, 0, 600), 1, -1, 1'b0);
+      end
+    end
+  endfunction
+
+  task automatic test_status_reset();
+    int jet_offset;
+    int cleared_before;
+    int after_before;
+    int records_before;
+    int drops_before;
+    int slots;
+    real widths [$];
+
+    jet_offset = random_range(0, JET_START_LAST);
+    status_tracking = 1'b1;
+    mark_status();
+    status_phase_start("traffic before the core reset");
+    status_reading = 1'b1;
+    status_reader_idle = 1'b0;
+    fork
+      status_reader();
+    join_none
+
+    // Case 1: traffic, then a core reset of 2.4 us with idle streams, read
+    // through and after
+    anchor_cycle = cycle + 40;
+    slots = 32;
+    for (int k = 0; k < slots; k++) begin
+      plan_status_slot(k, jet_offset);
+    end
+    wait_drain();
+    #(2.0 * STATUS_AGE_NS);
+    records_before = model_records;
+    drops_before = model_drops;
+    if (records_before == 0 || drops_before == 0) begin
+      fail($sformatf("%0d records and %0d drops before the core reset; both must be above 0", records_before,
+                     drops_before));
+    end
+    cleared_before = status_reads_cleared;
+    status_phase_start($sformatf("core reset after %0d records and %0d drops", records_before, drops_before));
+    pulse_core_reset(2400.0);
+    after_before = status_reads_after_core;
+    status_phase_start("after the core reset");
+    wait_cycles(RESET_RELEASE + 200);
+    anchor_cycle = cycle + 40;
+    slots = 16;
+    for (int k = 0; k < slots; k++) begin
+      plan_status_slot(k, jet_offset);
+    end
+    wait_drain();
+    if (status_reads_cleared - cleared_before < 40 || status_reads_after_core - after_before < 2) begin
+      fail($sformatf("core reset: %0d reads in it once the counters had cleared, %0d within %0.1f ns after it",
+                     status_reads_cleared - cleared_before, status_reads_after_core - after_before, STATUS_AGE_NS));
+    end
+
+    // Case 2: traffic throughout, an APB reset of 300 ns, then shorter ones,
+    // three of each width at random phases of the crossing
+    widths = '{300.0, 100.0, 40.0, 12.0, 5.0, 2.0};
+    realign(40);
+    slots = 24 + 16 * (3 * widths.size() - 2);
+    for (int k = 0; k < slots; k++) begin
+      plan_status_slot(k, jet_offset);
+    end
+    wait_until(slot_cycle(12, 0));
+    foreach (widths[i]) begin
+      status_phase_start($sformatf("APB resets of %0.1f ns", widths[i]));
+      for (int n = 0; n < (widths[i] > 200.0 ? 1 : 3); n++) begin
+        after_before = status_reads_after_apb;
+        #(real'(random_range(0, 3000)) / 100.0);
+        status_apb_reset(widths[i]);
+        #(350.0);
+        if (status_reads_after_apb - after_before < 4) begin
+          fail($sformatf("APB reset of %0.1f ns: %0d reads within %0.1f ns after it", widths[i],
+                         status_reads_after_apb - after_before, 2.0 * STATUS_AGE_NS));
+        end
+      end
+    end
+    status_phase_start("traffic after the APB resets");
+    wait_drain();
+    status_reading = 1'b0;
+    wait (status_reader_idle);
+    status_phase_end();
+    status_tracking = 1'b0;
+    $display("status reads %0d: %0d in the core reset once cleared, %0d just after it, %0d just after APB resets, %0d of the APB reset value; oldest value read %0.1f ns",
+             status_reads, status_reads_cleared, status_reads_after_core, status_reads_after_apb,
+             status_reset_value_reads, status_oldest_ns);
+    check_counters();
+  endtask
+
   // main
   initial begin
     int seed;
@@ -2449,6 +2779,24 @@
     model_records = 0;
     model_drops = 0;
     count_history.delete();
+    status_spans.delete();
+    status_tracking = 1'b0;
+    status_reading = 1'b0;
+    status_reader_idle = 1'b1;
+    core_fall_ns = -1.0;
+    core_rise_ns = -1.0;
+    apb_fall_ns = -1.0;
+    status_reset_value_open = '{1'b0, 1'b0};
+    status_reset_value_until = -1.0;
+    status_phase = "";
+    status_phase_reads = 0;
+    status_phase_stale = 0;
+    status_reads = 0;
+    status_reset_value_reads = 0;
+    status_reads_cleared = 0;
+    status_reads_after_core = 0;
+    status_reads_after_apb = 0;
+    status_oldest_ns = 0.0;
     core_reset_cycle = NEVER;
     version_floor = 0;
     latency_known = 1'b0;
@@ -2563,6 +2911,7 @@
       "apb_reset": test_apb_reset();
       "apb": test_apb();
       "random": test_random();
+      "status_reset": test_status_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drain();
