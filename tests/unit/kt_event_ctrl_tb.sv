// Unit testbench of kt_event_ctrl against a slot-by-slot model of the framing rules
`timescale 1ns / 1ps

module kt_event_ctrl_tb;
  import kt_pkg::*;

  localparam int MAX_CYCLES = 104000;
  localparam int MAX_SLOTS = MAX_CYCLES / SLOT_CYCLES + 2;
  localparam int SUM_DELAY = 4;
  localparam int RECORD_DELAY = 47;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // ports
  logic rst;
  logic trk_valid;
  logic trk_sof;
  logic jet_valid;
  logic jet_sof;
  logic vtx_valid;
  logic [Z0_W-1:0] vtx_z0;
  logic cfg_valid;
  config_t cfg;
  logic trk_beat_en;
  logic trk_first;
  logic trk_last;
  logic [1:0] trk_tag;
  logic signed [Z0_W-1:0] trk_vertex;
  config_t trk_cfg;
  logic sum_valid;
  logic [1:0] sum_tag;
  logic [SUM_W-1:0] sum;
  logic jet_beat_en;
  logic [1:0] jet_beat;
  logic jet_last;
  logic [TAG_W-1:0] jet_tag;
  logic [PT_W-1:0] jet_threshold;
  logic [1:0] store_index;
  logic store_ok;
  logic [SUM_W-1:0] store_sum;
  logic record_done;
  logic record_drop;
  logic slot_clear;
  logic [ADDR_W-1:0] slot_clear_addr;
  logic [STATUS_W-1:0] record_count;
  logic [STATUS_W-1:0] drop_count;

  kt_event_ctrl dut (
    .clk            (clk),
    .rst            (rst),
    .test_en        (1'b0),
    .trk_valid      (trk_valid),
    .trk_sof        (trk_sof),
    .jet_valid      (jet_valid),
    .jet_sof        (jet_sof),
    .vtx_valid      (vtx_valid),
    .vtx_z0         (vtx_z0),
    .cfg_valid      (cfg_valid),
    .cfg            (cfg),
    .trk_beat_en    (trk_beat_en),
    .trk_first      (trk_first),
    .trk_last       (trk_last),
    .trk_tag        (trk_tag),
    .trk_vertex     (trk_vertex),
    .trk_cfg        (trk_cfg),
    .sum_valid      (sum_valid),
    .sum_tag        (sum_tag),
    .sum            (sum),
    .jet_beat_en    (jet_beat_en),
    .jet_beat       (jet_beat),
    .jet_last       (jet_last),
    .jet_tag        (jet_tag),
    .jet_threshold  (jet_threshold),
    .store_index    (store_index),
    .store_ok       (store_ok),
    .store_sum      (store_sum),
    .record_done    (record_done),
    .record_drop    (record_drop),
    .slot_clear     (slot_clear),
    .slot_clear_addr(slot_clear_addr),
    .record_count   (record_count),
    .drop_count     (drop_count)
  );

  // stimulus timeline, indexed by port cycle
  bit stim_rst [MAX_CYCLES];
  bit stim_trk_valid [MAX_CYCLES];
  bit stim_trk_sof [MAX_CYCLES];
  bit stim_jet_valid [MAX_CYCLES];
  bit stim_jet_sof [MAX_CYCLES];
  bit stim_vtx_valid [MAX_CYCLES];
  logic [Z0_W-1:0] stim_vtx_z0 [MAX_CYCLES];
  bit stim_cfg_valid [MAX_CYCLES];
  config_t stim_cfg [MAX_CYCLES];

  // responses of the neighbouring units, indexed by cycle
  bit sched_sum [MAX_CYCLES];
  int sched_sum_slot [MAX_CYCLES];
  bit sched_query [MAX_CYCLES];
  int sched_query_slot [MAX_CYCLES];
  bit sched_done [MAX_CYCLES];
  bit sched_drop [MAX_CYCLES];

  // model state
  bit anchored;
  int anchor_cycle;
  bit pending_full;
  logic [Z0_W-1:0] pending_vertex;
  bit track_in_frame;
  int track_beat;
  bit jet_in_frame;
  int jet_beat_model;
  int jet_last_accept;
  bit jet_buffer_model;
  int entry_slot [4];
  int drops_in_cycle;
  int drops_delayed;
  int drops_total;
  int records_total;

  bit slot_track_started [MAX_SLOTS];
  bit slot_track_complete [MAX_SLOTS];
  bit slot_vertex_present [MAX_SLOTS];
  logic [Z0_W-1:0] slot_vertex [MAX_SLOTS];
  bit slot_cfg_present [MAX_SLOTS];
  logic [PT_W-1:0] slot_threshold [MAX_SLOTS];
  bit slot_sum_written [MAX_SLOTS];
  logic [SUM_W-1:0] slot_sum [MAX_SLOTS];
  bit slot_jet_accepted [MAX_SLOTS];

  // observed results of the current scenario
  int scenario_records;
  int scenario_drops;
  int scenario_jet_buffers [$];
  int errors;
  int checks;

  function automatic logic [SUM_W-1:0] sum_of_slot(input int slot);
    return SUM_W'(slot * 7919 + 12345);
  endfunction

  function automatic config_t config_number(input int n);
    config_t value;
    value = DEFAULT_CONFIG;
    value.jet_threshold = PT_W'(100 + 17 * n);
    value.z0_window = Z0_W'(150 + n);
    return value;
  endfunction

  task automatic clear_timeline();
    for (int t = 0; t < MAX_CYCLES; t++) begin
      stim_rst[t] = 1'b0;
      stim_trk_valid[t] = 1'b0;
      stim_trk_sof[t] = 1'b0;
      stim_jet_valid[t] = 1'b0;
      stim_jet_sof[t] = 1'b0;
      stim_vtx_valid[t] = 1'b0;
      stim_vtx_z0[t] = '0;
      stim_cfg_valid[t] = 1'b1;
      stim_cfg[t] = config_number(0);
      sched_sum[t] = 1'b0;
      sched_query[t] = 1'b0;
      sched_done[t] = 1'b0;
      sched_drop[t] = 1'b0;
    end
    for (int t = 0; t < 3; t++) begin
      stim_rst[t] = 1'b1;
    end
  endtask

  // frames written into the timeline
  task automatic put_track(input int start, input int break_beat = -1, input bit break_by_sof = 1'b0);
    for (int b = 0; b < TRACK_BEATS; b++) begin
      stim_trk_valid[start + b] = 1'b1;
      stim_trk_sof[start + b] = (b == 0);
    end
    if (break_beat > 0) begin
      if (break_by_sof) begin
        stim_trk_sof[start + break_beat] = 1'b1;
      end else begin
        stim_trk_valid[start + break_beat] = 1'b0;
      end
    end
  endtask

  task automatic put_jet(input int start, input int break_beat = -1, input bit break_by_sof = 1'b0);
    for (int b = 0; b < JET_BEATS; b++) begin
      stim_jet_valid[start + b] = 1'b1;
      stim_jet_sof[start + b] = (b == 0);
    end
    if (break_beat > 0) begin
      if (break_by_sof) begin
        stim_jet_sof[start + break_beat] = 1'b1;
      end else begin
        stim_jet_valid[start + break_beat] = 1'b0;
      end
    end
  endtask

  task automatic put_vertex(input int t, input int z);
    stim_vtx_valid[t] = 1'b1;
    stim_vtx_z0[t] = Z0_W'(z);
  endtask

  task automatic model_reset();
    anchored = 1'b0;
    anchor_cycle = 0;
    pending_full = 1'b0;
    track_in_frame = 1'b0;
    jet_in_frame = 1'b0;
    jet_last_accept = -1000;
    // the first accepted frame after a reset takes buffer 0
    jet_buffer_model = 1'b1;
    drops_in_cycle = 0;
    drops_delayed = 0;
    drops_total = 0;
    records_total = 0;
    for (int e = 0; e < 4; e++) begin
      entry_slot[e] = -1;
    end
  endtask

  task automatic check(input bit condition, input string what, input int cycle);
    checks++;
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  // One cycle of the model. The beat is the port word of the previous cycle,
  // which the DUT holds in its input registers during this one.
  task automatic model_cycle(input int c);
    bit beat_trk_valid;
    bit beat_trk_sof;
    bit beat_jet_valid;
    bit beat_jet_sof;
    bit beat_vtx_valid;
    logic [Z0_W-1:0] beat_vtx_z0;
    int offset;
    int slot;
    logic [BX_W-1:0] bx;
    bit want_trk_en;
    bit want_trk_first;
    bit want_trk_last;
    bit want_jet_en;
    int want_jet_beat;
    bit want_jet_last;
    bit want_clear;
    bit want_ok;
    int query_slot;

    // the reset of the scenario takes effect after cycle 0
    if (c == 0) begin
      return;
    end

    beat_trk_valid = 1'b0;
    beat_trk_sof = 1'b0;
    beat_jet_valid = 1'b0;
    beat_jet_sof = 1'b0;
    beat_vtx_valid = 1'b0;
    beat_vtx_z0 = '0;
    if (!stim_rst[c-1]) begin
      beat_trk_valid = stim_trk_valid[c-1];
      beat_trk_sof = stim_trk_sof[c-1];
      beat_jet_valid = stim_jet_valid[c-1];
      beat_jet_sof = stim_jet_sof[c-1];
      beat_vtx_valid = stim_vtx_valid[c-1];
      beat_vtx_z0 = stim_vtx_z0[c-1];
    end

    want_trk_en = 1'b0;
    want_trk_first = 1'b0;
    want_trk_last = 1'b0;
    want_jet_en = 1'b0;
    want_jet_beat = 0;
    want_jet_last = 1'b0;
    want_clear = 1'b0;
    drops_in_cycle = 0;

    if (!anchored && beat_trk_valid && beat_trk_sof) begin
      anchored = 1'b1;
      anchor_cycle = c;
    end
    offset = (c - anchor_cycle) % SLOT_CYCLES;
    slot = (c - anchor_cycle) / SLOT_CYCLES;
    bx = BX_W'(slot);

    // slot opening and vertex
    if (anchored && offset == 0) begin
      slot_track_started[slot] = beat_trk_valid && beat_trk_sof;
      slot_track_complete[slot] = 1'b0;
      slot_vertex_present[slot] = beat_vtx_valid || pending_full;
      slot_vertex[slot] = beat_vtx_valid ? beat_vtx_z0 : pending_vertex;
      slot_cfg_present[slot] = stim_cfg_valid[c];
      slot_threshold[slot] = stim_cfg[c].jet_threshold;
      slot_sum_written[slot] = 1'b0;
      slot_jet_accepted[slot] = 1'b0;
      pending_full = 1'b0;
    end else if (beat_vtx_valid) begin
      pending_vertex = beat_vtx_z0;
      pending_full = 1'b1;
    end

    // track frame
    if (track_in_frame) begin
      if (beat_trk_valid && !beat_trk_sof) begin
        track_beat++;
        want_trk_en = 1'b1;
        if (track_beat == TRACK_BEATS - 1) begin
          want_trk_last = 1'b1;
          track_in_frame = 1'b0;
          slot_track_complete[slot] = 1'b1;
          sched_sum[c + SUM_DELAY] = 1'b1;
          sched_sum_slot[c + SUM_DELAY] = slot;
        end
      end else begin
        track_in_frame = 1'b0;
      end
    end
    if (beat_trk_valid && beat_trk_sof) begin
      if (offset == 0) begin
        want_trk_first = 1'b1;
        want_trk_en = 1'b1;
        track_in_frame = 1'b1;
        track_beat = 0;
      end else begin
        drops_in_cycle++;
      end
    end

    // jet frame
    if (jet_in_frame) begin
      if (beat_jet_valid && !beat_jet_sof) begin
        jet_beat_model++;
        want_jet_en = 1'b1;
        want_jet_beat = jet_beat_model;
        if (jet_beat_model == JET_BEATS - 1) begin
          want_jet_last = 1'b1;
          jet_in_frame = 1'b0;
          sched_query[c + RECORD_DELAY] = 1'b1;
          sched_query_slot[c + RECORD_DELAY] = slot;
        end
      end else begin
        jet_in_frame = 1'b0;
        drops_in_cycle++;
        want_clear = 1'b1;
      end
    end
    if (anchored && beat_jet_valid && beat_jet_sof) begin
      if (offset <= JET_START_LAST && c - jet_last_accept >= SLOT_CYCLES) begin
        jet_last_accept = c;
        jet_buffer_model = !jet_buffer_model;
        jet_in_frame = 1'b1;
        jet_beat_model = 0;
        slot_jet_accepted[slot] = 1'b1;
        want_jet_en = 1'b1;
        scenario_jet_buffers.push_back(int'(jet_buffer_model));
      end else begin
        drops_in_cycle++;
      end
    end

    // end of the jet window
    if (anchored && offset == JET_START_LAST + 1) begin
      if (!slot_jet_accepted[slot]) begin
        want_clear = 1'b1;
        if (slot_track_started[slot]) begin
          drops_in_cycle++;
        end
      end
    end

    if (record_drop) begin
      drops_in_cycle++;
    end

    // compare
    check(trk_beat_en === want_trk_en, "trk_beat_en", c);
    check(trk_first === want_trk_first, "trk_first", c);
    check(trk_last === want_trk_last, "trk_last", c);
    if (want_trk_en) begin
      check(trk_tag === bx[1:0], "trk_tag", c);
    end
    if (want_trk_first) begin
      if (slot_vertex_present[slot]) begin
        check(trk_vertex === slot_vertex[slot], $sformatf("trk_vertex %0d, want %0d", trk_vertex,
                                                          $signed(slot_vertex[slot])), c);
      end
      check(trk_cfg === stim_cfg[c], "trk_cfg", c);
    end
    check(jet_beat_en === want_jet_en, "jet_beat_en", c);
    check(jet_last === want_jet_last, "jet_last", c);
    if (want_jet_en) begin
      check(jet_beat === 2'(want_jet_beat), "jet_beat", c);
      check(jet_tag === {jet_buffer_model, bx}, $sformatf("jet_tag %h, want %h", jet_tag,
                                                          {jet_buffer_model, bx}), c);
      check(jet_threshold === slot_threshold[slot], "jet_threshold", c);
    end
    check(slot_clear === want_clear, "slot_clear", c);
    if (want_clear) begin
      check(slot_clear_addr === bx[ADDR_W-1:0], "slot_clear_addr", c);
    end
    check(drop_count === STATUS_W'(drops_total), $sformatf("drop_count %0d, want %0d", drop_count,
                                                           drops_total), c);
    check(record_count === STATUS_W'(records_total), "record_count", c);

    // event store read
    query_slot = sched_query[c] ? sched_query_slot[c] : entry_slot[store_index];
    if (sched_query[c]) begin
      check(entry_slot[store_index] == query_slot, "testbench: store entry overwritten", c);
    end
    want_ok = query_slot >= 0 && slot_track_complete[query_slot] && slot_vertex_present[query_slot]
              && slot_cfg_present[query_slot] && slot_sum_written[query_slot];
    check(store_ok === want_ok, $sformatf("store_ok %b for slot %0d", store_ok, query_slot), c);
    if (want_ok) begin
      check(store_sum === slot_sum[query_slot], "store_sum", c);
    end
    if (sched_query[c]) begin
      sched_done[c + 2] = want_ok;
      sched_drop[c + 2] = !want_ok;
    end

    // state after the clock edge
    if (anchored && offset == 0) begin
      entry_slot[bx[1:0]] = slot;
    end
    if (sum_valid) begin
      slot_sum_written[sched_sum_slot[c]] = 1'b1;
      slot_sum[sched_sum_slot[c]] = sum;
    end
    drops_total += drops_delayed;
    drops_delayed = drops_in_cycle;
    records_total += int'(record_done);
    scenario_records += int'(record_done);
    scenario_drops += drops_in_cycle;

    if (stim_rst[c]) begin
      model_reset();
      for (int t = c + 1; t < MAX_CYCLES; t++) begin
        sched_sum[t] = 1'b0;
        sched_query[t] = 1'b0;
        sched_done[t] = 1'b0;
        sched_drop[t] = 1'b0;
      end
    end
  endtask

  task automatic run_scenario(input string name, input int length, input int want_records = -1,
                              input int want_drops = -1);
    int errors_before;
    string status;

    errors_before = errors;
    scenario_records = 0;
    scenario_drops = 0;
    scenario_jet_buffers.delete();
    model_reset();
    for (int c = 0; c < length; c++) begin
      @(posedge clk);
      #1;
      rst = stim_rst[c];
      trk_valid = stim_trk_valid[c];
      trk_sof = stim_trk_sof[c];
      jet_valid = stim_jet_valid[c];
      jet_sof = stim_jet_sof[c];
      vtx_valid = stim_vtx_valid[c];
      vtx_z0 = stim_vtx_z0[c];
      cfg_valid = stim_cfg_valid[c];
      cfg = stim_cfg[c];
      sum_valid = sched_sum[c];
      sum_tag = 2'(sched_sum_slot[c]);
      sum = sum_of_slot(sched_sum_slot[c]);
      store_index = sched_query[c] ? 2'(sched_query_slot[c]) : 2'($urandom_range(0, 3));
      record_done = sched_done[c];
      record_drop = sched_drop[c];
      @(negedge clk);
      model_cycle(c);
    end
    if (want_records >= 0) begin
      check(scenario_records == want_records,
            $sformatf("%s: %0d records, want %0d", name, scenario_records, want_records), length);
    end
    if (want_drops >= 0) begin
      check(scenario_drops == want_drops,
            $sformatf("%s: %0d drops, want %0d", name, scenario_drops, want_drops), length);
    end
    status = errors == errors_before ? "ok" : "FAILED";
    $display("%s: %0d cycles, %0d records, %0d drops, %s", name, length, scenario_records,
             scenario_drops, status);
  endtask

  // a complete event at slot k of a grid anchored at port cycle base
  task automatic put_event(input int base, input int k, input int jet_offset, input int vertex_offset = 12,
                           input int z = 0);
    int start;
    start = base + SLOT_CYCLES * k;
    put_track(start);
    put_jet(start + jet_offset);
    put_vertex(start - SLOT_CYCLES + vertex_offset, z);
  endtask

  localparam int BASE = 40;

  int jet_offset;

  initial begin
    errors = 0;
    checks = 0;
    rst = 1'b1;
    trk_valid = 1'b0;
    trk_sof = 1'b0;
    jet_valid = 1'b0;
    jet_sof = 1'b0;
    vtx_valid = 1'b0;
    vtx_z0 = '0;
    cfg_valid = 1'b0;
    cfg = DEFAULT_CONFIG;
    sum_valid = 1'b0;
    sum_tag = '0;
    sum = '0;
    store_index = '0;
    record_done = 1'b0;
    record_drop = 1'b0;

    // three clean events with per-event configuration
    clear_timeline();
    for (int k = 0; k < 3; k++) begin
      put_event(BASE, k, 3 + 7 * k, 10, 100 * k - 50);
    end
    for (int t = BASE + 40; t < MAX_CYCLES; t++) begin
      stim_cfg[t] = config_number(1);
    end
    run_scenario("clean events", BASE + 200, 3, 0);

    // off-grid starts: an idle slot, and one in the middle of a frame
    clear_timeline();
    put_event(BASE, 0, 4);
    put_track(BASE + SLOT_CYCLES + 7);
    put_event(BASE, 2, 4);
    put_track(BASE + 3 * SLOT_CYCLES);
    stim_trk_sof[BASE + 3 * SLOT_CYCLES + 9] = 1'b1;
    put_jet(BASE + 3 * SLOT_CYCLES + 6);
    put_vertex(BASE + 2 * SLOT_CYCLES + 5, 7);
    run_scenario("off-grid track starts", BASE + 220, 2, 3);

    // jet offsets 21, 5, 5
    clear_timeline();
    put_event(BASE, 0, 21);
    put_event(BASE, 1, 5);
    put_event(BASE, 2, 5);
    run_scenario("jet offsets 21/5/5", BASE + 200, 2, 2);
    check(scenario_jet_buffers.size() == 2 && scenario_jet_buffers[0] != scenario_jet_buffers[1],
          "21/5/5: accepted frames must use both buffers", 0);

    // jet offsets 21, 0, 21
    clear_timeline();
    put_event(BASE, 0, 21);
    put_event(BASE, 1, 0);
    put_event(BASE, 2, 21);
    run_scenario("jet offsets 21/0/21", BASE + 200, 2, 2);

    // jet starts 24, 50 and 25 cycles apart
    clear_timeline();
    put_event(BASE, 0, 10);
    put_event(BASE, 1, 9);
    put_event(BASE, 2, 10);
    put_event(BASE, 3, 10);
    run_scenario("jet spacing 24/25", BASE + 220, 3, 2);

    // missing jet frame, and a slot with neither frame
    clear_timeline();
    put_event(BASE, 0, 6);
    put_track(BASE + SLOT_CYCLES);
    put_vertex(BASE + 10, 3);
    put_event(BASE, 3, 6);
    run_scenario("missing jet frame", BASE + 200, 2, 1);

    // vertex at every offset of the previous slot, then at offset 0
    clear_timeline();
    for (int k = 0; k < SLOT_CYCLES; k++) begin
      put_track(BASE + SLOT_CYCLES * k);
      put_jet(BASE + SLOT_CYCLES * k + 2);
      put_vertex(BASE + SLOT_CYCLES * (k - 1) + (k == 0 ? 24 : k), k * 31 - 400);
    end
    put_event(BASE, SLOT_CYCLES, 2, SLOT_CYCLES, 1234);
    run_scenario("vertex at every offset", BASE + 27 * SLOT_CYCLES + 80, SLOT_CYCLES + 1, 0);

    // no vertex, two vertices, vertex only at offset 0 of the previous slot
    clear_timeline();
    put_track(BASE);
    put_jet(BASE + 1);
    put_event(BASE, 1, 1, 3, 11);
    put_vertex(BASE + 20, 22);
    put_event(BASE, 2, 1, 25, -33);
    put_track(BASE + 3 * SLOT_CYCLES);
    put_jet(BASE + 3 * SLOT_CYCLES + 1);
    run_scenario("no vertex, two vertices", BASE + 200, 2, 2);

    // The vertex for slot 1 arrives, slot 1 is lost, and slot 2 must not inherit it.
    clear_timeline();
    put_event(BASE, 0, 3);
    put_vertex(BASE + 8, 55);
    put_jet(BASE + SLOT_CYCLES + 3);
    put_track(BASE + 2 * SLOT_CYCLES);
    put_jet(BASE + 2 * SLOT_CYCLES + 3);
    run_scenario("lost slot keeps no vertex", BASE + 200, 1, 2);

    // missing crossings: gaps of one and two slots
    clear_timeline();
    put_event(BASE, 0, 2);
    put_event(BASE, 2, 9);
    put_event(BASE, 5, 17);
    put_event(BASE, 6, 19);
    run_scenario("missing crossings", BASE + 300, 4, 0);

    // configuration missing at the track start, arriving later in the slot
    clear_timeline();
    for (int t = 0; t < BASE + 2 * SLOT_CYCLES + 5; t++) begin
      stim_cfg_valid[t] = 1'b0;
    end
    put_event(BASE, 0, 1);
    put_event(BASE, 2, 1);
    put_event(BASE, 3, 1);
    run_scenario("configuration late", BASE + 200, 1, 2);

    // broken frames
    clear_timeline();
    put_track(BASE, 10);
    put_jet(BASE + 1);
    put_track(BASE + SLOT_CYCLES, 5, 1'b1);
    put_jet(BASE + SLOT_CYCLES + 1);
    put_track(BASE + 2 * SLOT_CYCLES);
    put_jet(BASE + 2 * SLOT_CYCLES + 4, 2);
    put_track(BASE + 3 * SLOT_CYCLES);
    put_jet(BASE + 3 * SLOT_CYCLES + 21, 1, 1'b1);
    put_event(BASE, 4, 21);
    for (int k = 0; k < 5; k++) begin
      put_vertex(BASE + SLOT_CYCLES * (k - 1) + 15, k);
    end
    run_scenario("broken frames", BASE + 250, 1, 6);

    // reset in the middle of frames, then a new anchor off the old grid
    clear_timeline();
    put_event(BASE, 0, 5);
    put_event(BASE, 1, 9);
    for (int t = BASE + SLOT_CYCLES + 10; t < BASE + SLOT_CYCLES + 13; t++) begin
      stim_rst[t] = 1'b1;
    end
    for (int t = BASE + SLOT_CYCLES + 10; t < BASE + SLOT_CYCLES + 30; t++) begin
      stim_cfg_valid[t] = 1'b0;
    end
    put_event(BASE + 3 * SLOT_CYCLES + 11, 0, 7);
    put_event(BASE + 3 * SLOT_CYCLES + 11, 1, 7);
    run_scenario("reset in mid-frame", BASE + 260, 2, 0);

    // BX wrap from 4095 to 0
    clear_timeline();
    for (int k = 4093; k < 4099; k++) begin
      put_event(BASE, k, 5);
    end
    put_event(BASE, 0, 0);
    run_scenario("bx wrap", BASE + 4102 * SLOT_CYCLES, 7, 0);

    // random streams with faults, the jet offset mostly kept from slot to slot
    clear_timeline();
    jet_offset = 3;
    for (int k = 0; k < 400; k++) begin
      int start;
      int choice;
      start = BASE + SLOT_CYCLES * k;
      if ($urandom_range(0, 9) < 3) begin
        jet_offset = $urandom_range(0, JET_START_LAST);
      end
      choice = $urandom_range(0, 99);
      if (choice < 88) begin
        put_track(start, ($urandom_range(0, 19) == 0) ? $urandom_range(1, 23) : -1, 1'($urandom_range(0, 1)));
      end else if (choice < 94) begin
        put_track(start + $urandom_range(1, 24));
      end
      choice = $urandom_range(0, 99);
      if (choice < 85) begin
        put_jet(start + jet_offset, ($urandom_range(0, 19) == 0) ? $urandom_range(1, 3) : -1,
                1'($urandom_range(0, 1)));
      end else if (choice < 93) begin
        put_jet(start + $urandom_range(0, 24));
      end
      choice = $urandom_range(0, 99);
      if (choice < 90) begin
        put_vertex(start - $urandom_range(0, 24), $urandom_range(0, 4095));
      end
      if (choice > 80) begin
        put_vertex(start - $urandom_range(0, 24), $urandom_range(0, 4095));
      end
      if ($urandom_range(0, 59) == 0) begin
        for (int t = start; t < start + SLOT_CYCLES + 5; t++) begin
          stim_cfg_valid[t] = 1'b0;
        end
      end
      if ($urandom_range(0, 9) == 0) begin
        for (int t = start + 10; t < MAX_CYCLES; t++) begin
          stim_cfg[t] = config_number(k);
        end
      end
    end
    for (int t = BASE + 200 * SLOT_CYCLES + 6; t < BASE + 200 * SLOT_CYCLES + 8; t++) begin
      stim_rst[t] = 1'b1;
    end
    run_scenario("random streams", BASE + 401 * SLOT_CYCLES + 80);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "kt_event_ctrl_tb: %0d mismatches", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
