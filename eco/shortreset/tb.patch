--- a/tb/kt_trg_tb.sv
+++ b/tb/kt_trg_tb.sv
@@ -2758,6 +2758,143 @@
     check_counters();
   endtask
 
+  // Core resets shorter than one pclk period in traffic
+  // A core reset of 0.3 to 9 ns falls at a random time every 100 to 350 ns,
+  // and from each fall RECORD_COUNT and DROP_COUNT are read back to back
+  // until the next, each read checked as in status_reset. The streams are
+  // idle from the fall until the first slot start after the release, because
+  // the bench's model takes no beat while the core leaves reset. The traffic
+  // then goes on in the old grid, which its first track start anchors again.
+  localparam int SHORT_RESETS = 200;
+
+  // an event in every slot, with drops counted at once in most of them
+  function automatic void plan_short_reset_slot(int slot, int jet_offset);
+    plan_event(slot, jet_offset, slot == 0 ? slot_cycle(0, -2) : vertex_time(slot), normal_event(rng_state));
+    if (chance(75)) begin
+      // off-grid track start at offset 24
+      plan_track_frame(slot_cycle(slot, 24), random_tracks(rng_state, 0, 600), 1, -1, 1'b0);
+    end
+    if (chance(40)) begin
+      // jet start at offset 22, rejected
+      plan_jet_frame(slot_cycle(slot, 22), random_jets(rng_state, 50), 1, -1, 1'b0);
+    end
+  endfunction
+
+  // The slot after the idle window needs a vertex that arrives after it, or
+  // the core would count its drop at record assembly and the model at the
+  // slot's end. A vertex planned inside the window moves to the slot start.
+  function automatic void idle_streams(int first, int release_end, int resume);
+    logic [Z0_W-1:0] vertex;
+    bit kept;
+    vertex = Z0_W'(random_range(-600, 600));
+    kept = 1'b0;
+    /* verilator unroll_disable */
+    for (int at = first; at <= resume; at++) begin
+      if (at < resume) begin
+        track_plan.delete(at);
+        jet_plan.delete(at);
+      end
+      if (at <= release_end && vertex_plan.exists(at)) begin
+        vertex = vertex_plan[at];
+        vertex_plan.delete(at);
+      end else if (at > release_end && vertex_plan.exists(at)) begin
+        kept = 1'b1;
+      end
+    end
+    if (!kept) begin
+      plan_vertex(resume, vertex);
+    end
+  endfunction
+
+  task automatic test_status_short_reset();
+    int resets;
+    int jet_offset;
+    int slots;
+    int release_end;
+    int resume;
+    int reads_before;
+    int after_before;
+    int resets_done;
+    int moving_resets;
+    bit drops;
+    real fall_ns;
+    real next_ns;
+    real width;
+    real widest;
+    real narrowest;
+
+    resets = SHORT_RESETS;
+    void'($value$plusargs("resets=%d", resets));
+    // jet frames end before the rejected jet start at offset 22
+    jet_offset = random_range(0, 17);
+    status_tracking = 1'b1;
+    mark_status();
+    anchor_cycle = cycle + 40;
+    slots = 0;
+    resets_done = 0;
+    moving_resets = 0;
+    widest = 0.0;
+    narrowest = 1.0e9;
+    next_ns = $realtime + 300.0 + real'(random_range(0, 999)) / 100.0;
+
+    /* verilator unroll_disable */
+    for (int n = 0; n < resets; n++) begin
+      fall_ns = next_ns;
+      next_ns = fall_ns + real'(random_range(10000, 35000)) / 100.0;
+      width = real'(draw_mixed(rng_state, 30, 100, 250, 30, 900)) / 100.0;
+      widest = width > widest ? width : widest;
+      narrowest = width < narrowest ? width : narrowest;
+
+      // traffic up to two slots past the next reset
+      while (slot_cycle(slots, 0) < cycle + int'((next_ns - $realtime) / period_ns) + 2 * SLOT_CYCLES) begin
+        plan_short_reset_slot(slots, jet_offset);
+        slots++;
+      end
+      #(fall_ns - $realtime);
+
+      // reset
+      if (model_records > 0 && model_drops > 0) begin
+        moving_resets++;
+      end
+      release_end = cycle + int'($ceil(width / period_ns)) + RESET_RELEASE + 2;
+      resume = slot_cycle((release_end + 1 - anchor_cycle + SLOT_CYCLES - 1) / SLOT_CYCLES, 0);
+      idle_streams(cycle + 1, release_end, resume);
+      fork
+        pulse_core_reset(width);
+      join_none
+      resets_done++;
+
+      // reads from the fall, each done before the next fall
+      status_phase_start($sformatf("core reset %0d of %0.2f ns", n + 1, width));
+      reads_before = status_reads;
+      after_before = status_reads_after_core;
+      drops = 1'b0;
+      while (status_reads - reads_before < 2 || $realtime + 8.0 * PCLK_HALF_NS < next_ns) begin
+        status_read(drops);
+        drops = !drops;
+      end
+      if (status_reads_after_core - after_before < 2) begin
+        fail($sformatf("core reset %0d of %0.2f ns: %0d of %0d reads within %0.1f ns after it", n + 1, width,
+                       status_reads_after_core - after_before, status_reads - reads_before, STATUS_AGE_NS));
+      end
+      if (next_ns > $realtime) begin
+        #(next_ns - $realtime);
+      end
+    end
+    status_phase_end();
+    status_tracking = 1'b0;
+    wait_drain();
+    $display("status_short_reset: %0d core resets of %0.2f to %0.2f ns, %0d with both counters above 0 at the fall; status reads %0d, %0d within %0.1f ns after a reset; oldest value read %0.1f ns at completion, %0.1f ns at the response register",
+             resets_done, narrowest, widest, moving_resets, status_reads, status_reads_after_core, STATUS_AGE_NS,
+             status_oldest_ns, status_oldest_ns - 2.0 * PCLK_HALF_NS);
+    if (resets_done < SHORT_RESETS || status_reads < 2 * resets_done || status_reads_after_core < 2 * resets_done
+        || moving_resets < resets_done / 2) begin
+      fail($sformatf("status_short_reset ran %0d of %0d core resets with %0d reads, %0d of them within %0.1f ns after a reset, and %0d resets with both counters above 0",
+                     resets_done, SHORT_RESETS, status_reads, status_reads_after_core, STATUS_AGE_NS, moving_resets));
+    end
+    check_counters();
+  endtask
+
   // main
   initial begin
     int seed;
@@ -2912,6 +3049,10 @@
       "apb": test_apb();
       "random": test_random();
-      "status_reset": test_status_reset();
+      "status_reset": begin
+        test_status_reset();
+        test_status_short_reset();
+      end
+      "status_short_reset": test_status_short_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drain();
