// Top-level testbench of kecapi_trg, checked against kt_model_pkg
`timescale 1ns / 1ps

module kt_trg_tb;

  import kt_pkg::*;
  import kt_model_pkg::*;

  localparam real PCLK_HALF_NS = 5.0;
  localparam int LATENCY_BOUND = 58;
  localparam int BX_SLOTS = 1 << BX_W;
  localparam int ADDRESSES = 1 << ADDR_W;
  localparam int MAX_ERRORS = 30;
  localparam int NEVER = -1000000000;

  // REVISION as the interface gives it, kept apart from the RTL package.
  // The value that the layout under test must read is the bench define
  // KT_REVISION, which design.json sets for each release; the bench itself
  // names no release. Without the define every run fails at its start.
  localparam logic [11:0] REVISION_ADDRESS = 12'h02C;
`ifdef KT_REVISION
  localparam bit REVISION_GIVEN = 1'b1;
  localparam logic [31:0] REVISION_VALUE = 32'(`KT_REVISION);
`else
  localparam bit REVISION_GIVEN = 1'b0;
  localparam logic [31:0] REVISION_VALUE = '0;
`endif

  // The reset synchronizers act a few cycles after an edge of rst_n. Results
  // may still leave during RESET_GRACE cycles after the falling edge, and the
  // streams are kept idle for RESET_RELEASE cycles after the rising edge.
  localparam int RESET_GRACE = 6;
  localparam int RESET_RELEASE = 8;

  // After either reset the whole configuration is sent again. The bench
  // allows this long before an event must see it.
  localparam real RESEND_NS = 150.0;

  localparam int EXPECT_MODEL = 0;
  localparam int EXPECT_ZERO = 1;
  localparam int EXPECT_DISTANCE = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  localparam int READOUT_IDLE = 0;
  localparam int READOUT_REQUEST = 1;
  localparam int READOUT_RESPONSE = 2;
  localparam int READOUT_ABORT = 3;

  // ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic trk_valid;
  logic trk_sof;
  logic [TRACKS_PER_BEAT*TRACK_W-1:0] trk_data;
  logic vtx_valid;
  logic [Z0_W-1:0] vtx_z0;
  logic jet_valid;
  logic jet_sof;
  logic [JETS_PER_BEAT*JET_W-1:0] jet_data;
  logic res_valid;
  logic [RECORD_W-1:0] res_data;
  logic rdo_req_valid;
  logic rdo_req_ready;
  logic [BX_W-1:0] rdo_req_bx;
  logic rdo_rsp_valid;
  logic rdo_rsp_ready;
  logic rdo_rsp_last;
  logic [WORD_W-1:0] rdo_rsp_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  kecapi_trg dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .trk_valid    (trk_valid),
    .trk_sof      (trk_sof),
    .trk_data     (trk_data),
    .vtx_valid    (vtx_valid),
    .vtx_z0       (vtx_z0),
    .jet_valid    (jet_valid),
    .jet_sof      (jet_sof),
    .jet_data     (jet_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .rdo_req_valid(rdo_req_valid),
    .rdo_req_ready(rdo_req_ready),
    .rdo_req_bx   (rdo_req_bx),
    .rdo_rsp_valid(rdo_rsp_valid),
    .rdo_rsp_ready(rdo_rsp_ready),
    .rdo_rsp_last (rdo_rsp_last),
    .rdo_rsp_data (rdo_rsp_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // clocks
  real period_ns;

  // pclk starts off the clk grid so that no edges of the two clocks coincide
  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #(PCLK_HALF_NS);
      pclk = ~pclk;
    end
  end

  // bench state
  int errors;
  int cycle;
  bit checking;
  string test_name;
  longint unsigned rng_state;
  event cycle_done;

  typedef struct {
    track_frame_t tracks;
    jet_frame_t jets;
    logic signed [Z0_W-1:0] vertex;
  } event_data_t;

  // stream plans, by cycle
  typedef struct packed {
    logic sof;
    logic [TRACKS_PER_BEAT*TRACK_W-1:0] data;
  } track_beat_t;

  typedef struct packed {
    logic sof;
    logic [JETS_PER_BEAT*JET_W-1:0] data;
  } jet_beat_t;

  track_beat_t track_plan [int];
  jet_beat_t jet_plan [int];
  logic [Z0_W-1:0] vertex_plan [int];
  int plan_end;
  int anchor_cycle;

  // framing model
  bit model_in_reset;
  bit grid_anchored;
  int grid_offset;
  logic [BX_W-1:0] grid_bx;
  bit pending_loaded;
  logic [Z0_W-1:0] pending_vertex;
  bit jet_started_before;
  int last_jet_start;

  bit slot_track_started;
  bit slot_track_active;
  bit slot_track_complete;
  int slot_track_beats;
  track_frame_t slot_tracks;
  real slot_start_ns;
  bit slot_vertex_ok;
  logic [Z0_W-1:0] slot_vertex;
  bit slot_jet_accepted;
  bit slot_jet_active;
  bit slot_jet_complete;
  bit slot_jet_broken;
  int slot_jet_beats;
  int slot_jet_last;
  int slot_jet_break;
  jet_frame_t slot_jets;

  int model_records;
  int model_drops;

  // model counters over time, for snapshots read during traffic
  typedef struct {
    int at;
    int records;
    int drops;
  } count_mark_t;

  count_mark_t count_history [$];
  int core_reset_cycle;

  // events that must give a record
  typedef struct {
    logic [BX_W-1:0] bx;
    int last_jet_cycle;
    real start_ns;
    track_frame_t tracks;
    logic signed [Z0_W-1:0] vertex;
    jet_frame_t jets;
    bit reset_optional;
  } expected_t;

  expected_t expected_queue [$];

  // configuration as the core may hold it
  typedef struct {
    config_t value;
    bit none;
    real early_ns;
    real late_ns;
  } version_t;

  version_t versions [$];
  int version_floor;
  logic [31:0] register_value [5];

  // results
  bit latency_known;
  int latency;
  int latency_max;
  int first_result_cycle;
  int last_result_cycle;
  int result_count;
  int result_cycle;
  logic [BX_W-1:0] result_bx;
  record_t result_by_bx [int];

  // event buffer as the bench expects it
  typedef struct {
    bit valid;
    record_t data;
    int low;
    int high;
  } memory_entry_t;

  memory_entry_t memory_history [ADDRESSES][$];

  // readout
  typedef struct {
    logic [BX_W-1:0] bx;
    int at_cycle;
    int after_result;
    int expect_kind;
    int distance;
    int ready_mode;
  } request_t;

  request_t request_queue [$];
  request_t request_now;
  int readout_state;
  int readout_accept;
  int readout_beats;
  int readout_hold;
  record_t readout_record;
  bit response_waiting;
  logic [WORD_W-1:0] response_waiting_data;
  logic response_waiting_last;
  int readouts_done;

  // resets
  bit core_reset_low;
  bit core_quiet;
  int core_flush_cycle;
  int core_release_cycle;
  bit apb_reset_low;
  int apb_reset_edges;
  int apb_free_stalls;
  real apb_rise_ns;
  real apb_end_ns;

  // APB order for the server and its outcome
  bit apb_busy;
  bit apb_order_write;
  logic [11:0] apb_order_address;
  logic [31:0] apb_order_data;
  bit apb_order_error;
  logic [31:0] apb_read_data;
  int apb_stalls;
  real apb_done_ns;

  // common tasks

  // Loops carry unroll_disable. Unrolled and inlined at every call, they
  // made the C++ of a Verilator build too large to compile in useful time.


  // random numbers, with the generator state as an argument
  function automatic longint unsigned draw64(inout longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int draw(inout longint unsigned state, input int low, input int high);
    longint unsigned span;
    span = 64'(high - low + 1);
    return low + int'((draw64(state) >> 8) % span);
  endfunction

  function automatic bit draw_chance(inout longint unsigned state, input int percent);
    return draw(state, 0, 99) < percent;
  endfunction

  function automatic int draw_pick(inout longint unsigned state, input int a, input int b, input int c, input int d);
    case (draw(state, 0, 3))
      0: return a;
      1: return b;
      2: return c;
      default: return d;
    endcase
  endfunction

  // one of three values or a uniform draw from low to high, a quarter each
  function automatic int draw_mixed(inout longint unsigned state, input int a, input int b, input int c,
                                    input int low, input int high);
    int any;
    any = draw(state, low, high);
    return draw_pick(state, a, b, c, any);
  endfunction

  function automatic longint unsigned random64();
    return draw64(rng_state);
  endfunction

  function automatic int random_range(int low, int high);
    return draw(rng_state, low, high);
  endfunction

  function automatic bit chance(int percent);
    return draw_chance(rng_state, percent);
  endfunction

  function automatic void finish_run();
    if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("bench failed");
    end else begin
      if (result_count > 0) begin
        $display("FIGURE latency_cycles %0d", latency_max);
      end
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // the run stops at the next clk edge once MAX_ERRORS are reached
  function automatic void fail(string text);
    errors++;
    $display("MISMATCH at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic int slot_cycle(int slot, int offset);
    return anchor_cycle + SLOT_CYCLES * slot + offset;
  endfunction

  // next slot boundary of the running grid at least lead cycles ahead
  function automatic void realign(int lead);
    anchor_cycle = slot_cycle((cycle + lead - anchor_cycle + SLOT_CYCLES - 1) / SLOT_CYCLES, 0);
  endfunction

  function automatic config_t shadow_config();
    config_t value;
    value.z0_window = register_value[0][Z0_W-1:0];
    value.quality_min = register_value[1][QUALITY_W-1:0];
    value.pt_min = register_value[2][PT_W-1:0];
    value.pt_clip = register_value[3][PT_W-1:0];
    value.jet_threshold = register_value[4][PT_W-1:0];
    return value;
  endfunction

  function automatic logic [31:0] register_mask(int index);
    case (index)
      0: return 32'(1 << Z0_W) - 1;
      1: return 32'(1 << QUALITY_W) - 1;
      default: return 32'(1 << PT_W) - 1;
    endcase
  endfunction

  function automatic int register_index(logic [11:0] address);
    case (address)
      ADDR_Z0_WINDOW: return 0;
      ADDR_QUALITY_MIN: return 1;
      ADDR_PT_MIN: return 2;
      ADDR_PT_CLIP: return 3;
      ADDR_JET_THRESHOLD: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic void registers_to_defaults();
    register_value[0] = 32'(DEFAULT_Z0_WINDOW);
    register_value[1] = 32'(DEFAULT_QUALITY_MIN);
    register_value[2] = 32'(DEFAULT_PT_MIN);
    register_value[3] = 32'(DEFAULT_PT_CLIP);
    register_value[4] = 32'(DEFAULT_JET_THRESHOLD);
  endfunction

  function automatic void push_version(config_t value, bit none, real early_ns, real late_ns);
    version_t version;
    version.value = value;
    version.none = none;
    version.early_ns = early_ns;
    version.late_ns = late_ns;
    versions.push_back(version);
  endfunction

  // Versions that the core may hold at a track start: from the last one
  // certain to have arrived to the last one that can have arrived.
  function automatic void config_range(real start_ns, bit use_floor, output int low, output int high);
    real margin;
    margin = 3.0 * period_ns;
    low = use_floor ? version_floor : 0;
    high = -1;
    /* verilator unroll_disable */
    for (int i = 0; i < versions.size(); i++) begin
      if (versions[i].early_ns <= start_ns + margin) begin
        high = i;
      end
      if (versions[i].late_ns + margin <= start_ns && i > low) begin
        low = i;
      end
    end
  endfunction

  // event buffer model

  // A change is seen by requests accepted after cycle high and may be seen
  // by those accepted from cycle low on.
  function automatic void memory_change(int address, bit valid, record_t data, int low, int high);
    memory_entry_t entry;
    entry.valid = valid;
    entry.data = data;
    entry.low = low;
    entry.high = high;
    memory_history[address].push_back(entry);
    while (memory_history[address].size() > 4) begin
      void'(memory_history[address].pop_front());
    end
  endfunction

  function automatic void memory_clear_all();
    /* verilator unroll_disable */
    for (int a = 0; a < ADDRESSES; a++) begin
      memory_history[a].delete();
      memory_change(a, 1'b0, '0, NEVER, NEVER);
    end
  endfunction

  function automatic bit memory_allows(int address, int accept, record_t data);
    int size;
    size = memory_history[address].size();
    /* verilator unroll_disable */
    for (int i = 0; i < size; i++) begin
      if (memory_history[address][i].low <= accept
          && (i + 1 == size || memory_history[address][i + 1].high >= accept)) begin
        if ((memory_history[address][i].valid ? memory_history[address][i].data : record_t'(0)) === data) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void memory_drop(int address, int last_jet);
    if (latency_known) begin
      memory_change(address, 1'b0, '0, last_jet + latency - 8, last_jet + latency + 4);
    end else begin
      memory_change(address, 1'b0, '0, last_jet, last_jet + LATENCY_BOUND + 4);
    end
  endfunction

  // framing model, one call per cycle with the values at the ports
  function automatic void slot_open();
    slot_track_started = 1'b0;
    slot_track_active = 1'b0;
    slot_track_complete = 1'b0;
    slot_track_beats = 0;
    slot_vertex_ok = 1'b0;
    slot_jet_accepted = 1'b0;
    slot_jet_active = 1'b0;
    slot_jet_complete = 1'b0;
    slot_jet_broken = 1'b0;
    slot_jet_beats = 0;
    slot_jet_last = 0;
    slot_jet_break = 0;
  endfunction

  function automatic void model_reset();
    grid_anchored = 1'b0;
    grid_offset = 0;
    grid_bx = '0;
    pending_loaded = 1'b0;
    pending_vertex = '0;
    jet_started_before = 1'b0;
    last_jet_start = 0;
    slot_tracks = '0;
    slot_jets = '0;
    slot_vertex = '0;
    slot_start_ns = 0.0;
    slot_open();
  endfunction

  function automatic void slot_close();
    int address;
    address = int'(grid_bx[ADDR_W-1:0]);
    if (slot_jet_complete) begin
      if (slot_track_complete && slot_vertex_ok) begin
        expected_t entry;
        entry.bx = grid_bx;
        entry.last_jet_cycle = slot_jet_last;
        entry.start_ns = slot_start_ns;
        entry.tracks = slot_tracks;
        entry.vertex = slot_vertex;
        entry.jets = slot_jets;
        entry.reset_optional = 1'b0;
        expected_queue.push_back(entry);
      end else begin
        model_drops++;
        memory_drop(address, slot_jet_last);
      end
    end
    if (slot_jet_broken) begin
      memory_change(address, 1'b0, '0, slot_jet_break - 2, cycle + LATENCY_BOUND + 25);
    end
  endfunction

  function automatic void model_step(logic track_valid, logic track_sof,
                                     logic [TRACKS_PER_BEAT*TRACK_W-1:0] track_data,
                                     logic vertex_valid, logic [Z0_W-1:0] vertex,
                                     logic jet_beat_valid, logic jet_beat_sof,
                                     logic [JETS_PER_BEAT*JET_W-1:0] jet_beat_data);
    if (model_in_reset) begin
      return;
    end

    // slot grid
    if (!grid_anchored) begin
      if (!(track_valid && track_sof)) begin
        if (vertex_valid) begin
          pending_loaded = 1'b1;
          pending_vertex = vertex;
        end
        return;
      end
      grid_anchored = 1'b1;
      grid_offset = 0;
      grid_bx = '0;
      slot_open();
    end else begin
      grid_offset++;
      if (grid_offset == SLOT_CYCLES) begin
        grid_offset = 0;
        grid_bx++;
        slot_open();
      end
    end

    // vertex
    if (grid_offset == 0) begin
      slot_vertex_ok = vertex_valid || pending_loaded;
      slot_vertex = vertex_valid ? vertex : pending_vertex;
      pending_loaded = 1'b0;
    end else if (vertex_valid) begin
      pending_loaded = 1'b1;
      pending_vertex = vertex;
    end

    // track frame
    if (track_valid && track_sof) begin
      if (grid_offset == 0) begin
        slot_track_started = 1'b1;
        slot_track_active = 1'b1;
        slot_track_beats = 0;
        slot_start_ns = $realtime;
      end else begin
        model_drops++;
        slot_track_active = 1'b0;
      end
    end else if (slot_track_active && !track_valid) begin
      slot_track_active = 1'b0;
    end
    if (slot_track_active) begin
      /* verilator unroll_disable */
      for (int i = 0; i < TRACKS_PER_BEAT; i++) begin
        slot_tracks[TRACKS_PER_BEAT * slot_track_beats + i] = track_data[TRACK_W * i +: TRACK_W];
      end
      slot_track_beats++;
      if (slot_track_beats == TRACK_BEATS) begin
        slot_track_active = 1'b0;
        slot_track_complete = 1'b1;
      end
    end

    // jet frame
    if (jet_beat_valid && jet_beat_sof) begin
      if (slot_jet_active) begin
        model_drops++;
        slot_jet_active = 1'b0;
        slot_jet_broken = 1'b1;
        slot_jet_break = cycle;
      end
      if (grid_offset <= JET_START_LAST && (!jet_started_before || cycle - last_jet_start >= SLOT_CYCLES)) begin
        slot_jet_accepted = 1'b1;
        slot_jet_active = 1'b1;
        slot_jet_beats = 0;
        jet_started_before = 1'b1;
        last_jet_start = cycle;
      end else begin
        model_drops++;
      end
    end else if (slot_jet_active && !jet_beat_valid) begin
      model_drops++;
      slot_jet_active = 1'b0;
      slot_jet_broken = 1'b1;
      slot_jet_break = cycle;
    end
    if (slot_jet_active) begin
      /* verilator unroll_disable */
      for (int j = 0; j < JETS_PER_BEAT; j++) begin
        slot_jets[JETS_PER_BEAT * slot_jet_beats + j] = jet_beat_data[JET_W * j +: JET_W];
      end
      slot_jet_beats++;
      if (slot_jet_beats == JET_BEATS) begin
        slot_jet_active = 1'b0;
        slot_jet_complete = 1'b1;
        slot_jet_last = cycle;
      end
    end

    // slot without an accepted jet frame
    if (grid_offset == JET_START_LAST + 1 && !slot_jet_accepted) begin
      if (slot_track_started) begin
        model_drops++;
      end
      memory_change(int'(grid_bx[ADDR_W-1:0]), 1'b0, '0, cycle - 3, cycle + 8);
    end

    if (grid_offset == SLOT_CYCLES - 1) begin
      slot_close();
    end
  endfunction

  // scoreboard
  function automatic void resolve_dropped(expected_t entry, bit counted, int none_index);
    if (counted) begin
      model_drops++;
      version_floor = none_index;
      if (latency_known) begin
        memory_change(int'(entry.bx[ADDR_W-1:0]), 1'b0, '0, entry.last_jet_cycle + latency - 8, cycle + 4);
      end else begin
        memory_change(int'(entry.bx[ADDR_W-1:0]), 1'b0, '0, entry.last_jet_cycle, cycle + 4);
      end
    end
  endfunction

  function automatic void accept_record(expected_t entry, record_t data, int version);
    int delay;
    delay = cycle - entry.last_jet_cycle;
    if (!latency_known) begin
      latency_known = 1'b1;
      latency = delay;
      if (delay > LATENCY_BOUND) begin
        fail($sformatf("latency %0d cycles is over the bound of %0d", delay, LATENCY_BOUND));
      end
    end else if (delay != latency) begin
      fail($sformatf("bx %0d: latency %0d cycles, earlier records took %0d", entry.bx, delay, latency));
    end
    if (delay > latency_max) begin
      latency_max = delay;
    end
    if (!entry.reset_optional) begin
      version_floor = version;
    end
    // The request is registered at the boundary, so the earliest read of a
    // request taken two cycles before the record meets the write, which goes first.
    memory_change(int'(entry.bx[ADDR_W-1:0]), 1'b1, data, cycle - 6, cycle - 3);
    model_records++;
    if (result_count == 0) begin
      first_result_cycle = cycle;
    end else if (cycle - last_result_cycle < SLOT_CYCLES && last_result_cycle > core_reset_cycle + RESET_GRACE) begin
      fail($sformatf("records %0d cycles apart", cycle - last_result_cycle));
    end
    last_result_cycle = cycle;
    result_count++;
    result_cycle = cycle;
    result_bx = entry.bx;
    result_by_bx[int'(entry.bx)] = data;
  endfunction

  function automatic void check_record(record_t data);
    forever begin
      expected_t entry;
      int low;
      int high;
      int matched;
      int none_index;
      record_t model;
      if (expected_queue.size() == 0) begin
        fail($sformatf("record with no event behind it: %s", record_text(data)));
        return;
      end
      entry = expected_queue[0];
      config_range(entry.start_ns, !entry.reset_optional, low, high);
      matched = -1;
      none_index = -1;
      model = '0;
      /* verilator unroll_disable */
      for (int i = low; i <= high && matched < 0; i++) begin
        if (versions[i].none) begin
          none_index = i;
        end else begin
          model = event_record(entry.tracks, entry.vertex, versions[i].value, entry.jets, entry.bx);
          if (model === data) begin
            matched = i;
          end
        end
      end
      void'(expected_queue.pop_front());
      if (matched >= 0) begin
        accept_record(entry, data, matched);
        return;
      end
      if (none_index >= 0 || entry.reset_optional) begin
        resolve_dropped(entry, !entry.reset_optional, none_index);
        continue;
      end
      fail($sformatf("bx %0d record differs\n  expected %s\n  got      %s", entry.bx, record_text(model),
                     record_text(data)));
      if (model[215:0] !== data[215:0]) begin
        fail($sformatf("bx %0d leading jets differ: expected %h got %h", entry.bx, model[215:0], data[215:0]));
      end
      return;
    end
  endfunction

  function automatic void check_missing();
    while (expected_queue.size() != 0) begin
      expected_t entry;
      int low;
      int high;
      int none_index;
      entry = expected_queue[0];
      if (cycle <= entry.last_jet_cycle + (latency_known ? latency : LATENCY_BOUND)) begin
        return;
      end
      config_range(entry.start_ns, !entry.reset_optional, low, high);
      none_index = -1;
      /* verilator unroll_disable */
      for (int i = low; i <= high; i++) begin
        if (versions[i].none) begin
          none_index = i;
        end
      end
      void'(expected_queue.pop_front());
      if (none_index >= 0 || entry.reset_optional) begin
        resolve_dropped(entry, !entry.reset_optional, none_index);
      end else begin
        fail($sformatf("no record for bx %0d, whose last jet beat was at cycle %0d", entry.bx,
                       entry.last_jet_cycle));
      end
    end
  endfunction

  // core reset bookkeeping
  function automatic void core_reset_fall();
    core_reset_low = 1'b1;
    core_reset_cycle = cycle;
    core_flush_cycle = cycle + RESET_GRACE;
    /* verilator unroll_disable */
    foreach (expected_queue[i]) begin
      expected_queue[i].reset_optional = 1'b1;
    end
    if (readout_state == READOUT_RESPONSE) begin
      readout_state = READOUT_ABORT;
    end
  endfunction

  function automatic void core_reset_rise();
    core_reset_low = 1'b0;
    core_quiet = 1'b0;
    core_release_cycle = cycle + RESET_RELEASE;
    push_version(DEFAULT_CONFIG, 1'b1, $realtime, $realtime);
    version_floor = versions.size() - 1;
    push_version(shadow_config(), 1'b0, $realtime, $realtime + RESEND_NS);
  endfunction

  function automatic void core_flush();
    core_flush_cycle = -1;
    model_in_reset = 1'b1;
    model_reset();
    expected_queue.delete();
    memory_clear_all();
    model_records = 0;
    model_drops = 0;
    if (readout_state == READOUT_ABORT || readout_state == READOUT_RESPONSE) begin
      readout_state = READOUT_IDLE;
    end
    core_quiet = core_reset_low;
  endfunction

  // per-cycle work at the falling edge of clk
  function automatic void monitor_outputs();
    if (!checking) begin
      return;
    end
    if ($isunknown({res_valid, rdo_req_ready, rdo_rsp_valid})) begin
      fail($sformatf("unknown control output: res_valid %b rdo_req_ready %b rdo_rsp_valid %b", res_valid,
                     rdo_req_ready, rdo_rsp_valid));
    end
    if (core_quiet) begin
      if (res_valid !== 1'b0 || rdo_req_ready !== 1'b0 || rdo_rsp_valid !== 1'b0) begin
        fail($sformatf("port active in the core reset: res_valid %b rdo_req_ready %b rdo_rsp_valid %b",
                       res_valid, rdo_req_ready, rdo_rsp_valid));
      end
    end
    if (res_valid === 1'b1) begin
      if ($isunknown(res_data)) begin
        fail("unknown bits in res_data");
      end
      check_record(res_data);
    end
  endfunction

  function automatic logic [TRACKS_PER_BEAT*TRACK_W-1:0] noise_tracks();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic void drive_streams();
    bit any_valid;
    if (track_plan.exists(cycle)) begin
      trk_valid = 1'b1;
      trk_sof = track_plan[cycle].sof;
      trk_data = track_plan[cycle].data;
      track_plan.delete(cycle);
    end else begin
      trk_valid = 1'b0;
      trk_sof = 1'b0;
      trk_data = noise_tracks();
    end
    if (jet_plan.exists(cycle)) begin
      jet_valid = 1'b1;
      jet_sof = jet_plan[cycle].sof;
      jet_data = jet_plan[cycle].data;
      jet_plan.delete(cycle);
    end else begin
      jet_valid = 1'b0;
      jet_sof = 1'b0;
      jet_data = {random64(), random64(), 16'(random64())};
    end
    if (vertex_plan.exists(cycle)) begin
      vtx_valid = 1'b1;
      vtx_z0 = vertex_plan[cycle];
      vertex_plan.delete(cycle);
    end else begin
      vtx_valid = 1'b0;
      vtx_z0 = 12'(random64());
    end
    any_valid = trk_valid || jet_valid || vtx_valid;
    if (any_valid && model_in_reset && !core_reset_low) begin
      fail("bench error: stream beat planned while the core leaves reset");
    end
    model_step(trk_valid, trk_sof, trk_data, vtx_valid, vtx_z0, jet_valid, jet_sof, jet_data);
  endfunction

  function automatic void check_response();
    int address;
    logic [BX_W-1:0] stored_bx;
    int distance;
    address = int'(request_now.bx[ADDR_W-1:0]);
    readouts_done++;
    if (!memory_allows(address, readout_accept, readout_record)) begin
      fail($sformatf("readout of bx %0d accepted at cycle %0d returned %s", request_now.bx, readout_accept,
                     record_text(readout_record)));
    end
    stored_bx = record_bx(readout_record);
    distance = int'(BX_W'(request_now.bx - stored_bx));
    case (request_now.expect_kind)
      EXPECT_ZERO: begin
        if (readout_record !== '0) begin
          fail($sformatf("readout of bx %0d should be six zero words", request_now.bx));
        end
      end
      EXPECT_DISTANCE: begin
        if (readout_record[REC_VALID_BIT] !== 1'b1 || distance != request_now.distance) begin
          fail($sformatf("readout of bx %0d gave record bx %0d (D = %0d), expected D = %0d", request_now.bx,
                         stored_bx, distance, request_now.distance));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void drive_readout();
    bit ready;
    ready = 1'b1;

    // response
    if (readout_state == READOUT_RESPONSE) begin
      case (request_now.ready_mode)
        READY_RANDOM: ready = chance(50);
        READY_HOLD: begin
          ready = readout_hold == 0;
          if (readout_hold > 0) begin
            readout_hold--;
          end
        end
        default: ready = 1'b1;
      endcase
      if (rdo_req_ready !== 1'b0) begin
        fail("rdo_req_ready is high while a response is outstanding");
      end
      if (response_waiting && (rdo_rsp_valid !== 1'b1 || rdo_rsp_data !== response_waiting_data
                               || rdo_rsp_last !== response_waiting_last)) begin
        fail("a response beat changed before it was taken");
      end
      response_waiting = 1'b0;
      if (rdo_rsp_valid === 1'b1) begin
        if (ready) begin
          if (rdo_rsp_last !== (readout_beats == WORDS - 1)) begin
            fail($sformatf("rdo_rsp_last is %b on beat %0d", rdo_rsp_last, readout_beats));
          end
          readout_record[WORD_W * readout_beats +: WORD_W] = rdo_rsp_data;
          readout_beats++;
          if (readout_beats == WORDS) begin
            check_response();
            readout_state = READOUT_IDLE;
          end
        end else begin
          response_waiting = 1'b1;
          response_waiting_data = rdo_rsp_data;
          response_waiting_last = rdo_rsp_last;
        end
      end
    end else if (readout_state != READOUT_ABORT && checking && !core_reset_low && rdo_rsp_valid === 1'b1) begin
      fail("response beat with no request outstanding");
    end
    rdo_rsp_ready = ready;

    // request
    if (readout_state == READOUT_IDLE && request_queue.size() != 0) begin
      request_t next;
      next = request_queue[0];
      if ((next.at_cycle >= 0 && cycle >= next.at_cycle)
          || (next.after_result >= 0 && result_cycle == cycle && int'(result_bx) == next.after_result)) begin
        request_now = next;
        void'(request_queue.pop_front());
        readout_state = READOUT_REQUEST;
      end
    end
    if (readout_state == READOUT_REQUEST) begin
      rdo_req_valid = 1'b1;
      rdo_req_bx = request_now.bx;
      if (rdo_req_ready === 1'b1) begin
        readout_accept = cycle;
        readout_beats = 0;
        readout_record = '0;
        response_waiting = 1'b0;
        readout_hold = request_now.ready_mode == READY_HOLD ? 30 : 0;
        readout_state = core_reset_low ? READOUT_ABORT : READOUT_RESPONSE;
      end
    end else begin
      rdo_req_valid = 1'b0;
      rdo_req_bx = 12'(random64());
    end
  endfunction

  function automatic void mark_counts();
    count_mark_t mark;
    if (count_history.size() != 0 && count_history[$].records == model_records
        && count_history[$].drops == model_drops) begin
      return;
    end
    mark.at = cycle;
    mark.records = model_records;
    mark.drops = model_drops;
    count_history.push_back(mark);
    while (count_history.size() > 2 && count_history[1].at < cycle - 2000) begin
      void'(count_history.pop_front());
    end
  endfunction

  function automatic count_mark_t counts_at(int at);
    count_mark_t mark;
    mark = count_history[0];
    /* verilator unroll_disable */
    foreach (count_history[i]) begin
      if (count_history[i].at <= at) begin
        mark = count_history[i];
      end
    end
    return mark;
  endfunction

  always @(negedge clk) begin
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
    cycle++;
    if (core_flush_cycle >= 0 && cycle >= core_flush_cycle) begin
      core_flush();
    end
    if (model_in_reset && !core_reset_low && core_flush_cycle < 0 && cycle > core_release_cycle) begin
      model_in_reset = 1'b0;
    end
    monitor_outputs();
    check_missing();
    drive_streams();
    drive_readout();
    mark_counts();
    ->cycle_done;
  end

  // APB port while the APB side is in reset
  always @(negedge pclk) begin
    if (apb_reset_low) begin
      apb_reset_edges++;
      if (apb_reset_edges > 4 && apb_psel === 1'b1 && apb_pready !== 1'b0) begin
        fail("apb_pready high in the APB reset");
      end
    end else begin
      apb_reset_edges = 0;
    end
    if (checking && apb_psel === 1'b1 && $isunknown({apb_pready, apb_pslverr})) begin
      fail("unknown apb_pready or apb_pslverr");
    end
  end

  // stimulus planning
  function automatic void plan_check(int at);
    if (at <= cycle) begin
      fail($sformatf("bench error: beat planned for cycle %0d, already past", at));
    end
    if (at > plan_end) begin
      plan_end = at;
    end
  endfunction

  function automatic logic [TRACKS_PER_BEAT*TRACK_W-1:0] track_beat_data(track_frame_t tracks, int beat);
    return tracks[TRACKS_PER_BEAT * beat +: TRACKS_PER_BEAT];
  endfunction

  function automatic logic [JETS_PER_BEAT*JET_W-1:0] jet_beat_data(jet_frame_t jets, int beat);
    return jets[JETS_PER_BEAT * beat +: JETS_PER_BEAT];
  endfunction

  function automatic void plan_track_frame(int start, track_frame_t tracks, int beats, int break_beat,
                                           bit break_by_sof);
    /* verilator unroll_disable */
    for (int b = 0; b < beats; b++) begin
      track_beat_t beat;
      if (b == break_beat && !break_by_sof) begin
        continue;
      end
      beat.sof = b == 0 || b == break_beat;
      beat.data = track_beat_data(tracks, b);
      plan_check(start + b);
      if (track_plan.exists(start + b)) begin
        fail($sformatf("bench error: two track beats planned for cycle %0d", start + b));
      end
      track_plan[start + b] = beat;
    end
  endfunction

  function automatic void plan_jet_frame(int start, jet_frame_t jets, int beats, int break_beat, bit break_by_sof);
    /* verilator unroll_disable */
    for (int b = 0; b < beats; b++) begin
      jet_beat_t beat;
      if (b == break_beat && !break_by_sof) begin
        continue;
      end
      beat.sof = b == 0 || b == break_beat;
      beat.data = jet_beat_data(jets, b);
      plan_check(start + b);
      if (jet_plan.exists(start + b)) begin
        fail($sformatf("bench error: two jet beats planned for cycle %0d", start + b));
      end
      jet_plan[start + b] = beat;
    end
  endfunction

  function automatic void plan_stray_jets(int start, int beats);
    /* verilator unroll_disable */
    for (int b = 0; b < beats; b++) begin
      jet_beat_t beat;
      beat.sof = 1'b0;
      beat.data = {random64(), random64(), 16'(random64())};
      plan_check(start + b);
      jet_plan[start + b] = beat;
    end
  endfunction

  function automatic void plan_stray_tracks(int start, int beats);
    /* verilator unroll_disable */
    for (int b = 0; b < beats; b++) begin
      track_beat_t beat;
      beat.sof = 1'b0;
      beat.data = noise_tracks();
      plan_check(start + b);
      track_plan[start + b] = beat;
    end
  endfunction

  // Both start flags in every cycle of the slots. A slot then gives 49 drops:
  // 24 off-grid track starts, 24 rejected jet starts and the accepted jet
  // frame that the start at offset 1 breaks.
  function automatic void plan_drop_burst(int first_slot, int slots);
    track_beat_t track_beat;
    jet_beat_t jet_beat;
    track_beat.sof = 1'b1;
    jet_beat.sof = 1'b1;
    /* verilator unroll_disable */
    for (int at = slot_cycle(first_slot, 0); at < slot_cycle(first_slot + slots, 0); at++) begin
      track_beat.data = noise_tracks();
      jet_beat.data = {random64(), random64(), 16'(random64())};
      plan_check(at);
      track_plan[at] = track_beat;
      jet_plan[at] = jet_beat;
    end
  endfunction

  function automatic void plan_vertex(int at, logic [Z0_W-1:0] vertex);
    plan_check(at);
    if (vertex_plan.exists(at)) begin
      fail($sformatf("bench error: two vertices planned for cycle %0d", at));
    end
    vertex_plan[at] = vertex;
  endfunction

  // track frame at offset 0, jet frame at jet_offset (none if negative), vertex at vertex_at
  function automatic void plan_event(int slot, int jet_offset, int vertex_at, event_data_t data);
    plan_track_frame(slot_cycle(slot, 0), data.tracks, TRACK_BEATS, -1, 1'b0);
    if (jet_offset >= 0) begin
      plan_jet_frame(slot_cycle(slot, jet_offset), data.jets, JET_BEATS, -1, 1'b0);
    end
    if (vertex_at > 0) begin
      plan_vertex(vertex_at, data.vertex);
    end
  endfunction

  // any cycle from offset 1 of the previous slot to offset 0 of this one
  function automatic int vertex_time(int slot);
    int offset;
    offset = random_range(1, SLOT_CYCLES);
    return slot_cycle(slot - 1, offset);
  endfunction

  // event content
  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int random_pt(inout longint unsigned state);
    int pick;
    pick = draw(state, 0, 99);
    if (pick < 65) begin
      return draw(state, 0, 300);
    end else if (pick < 95) begin
      return draw(state, 300, 3000);
    end
    return draw(state, 0, 16383);
  endfunction

  function automatic track_frame_t random_tracks(inout longint unsigned state, input int vertex, input int spread);
    track_frame_t tracks;
    /* verilator unroll_disable */
    for (int i = 0; i < EVENT_TRACKS; i++) begin
      tracks[i] = make_track(random_pt(state), clamp(vertex + draw(state, -spread, spread), -2048, 2047),
                             draw(state, 0, 15), draw_chance(state, 90));
      tracks[i][31] = draw_chance(state, 50);
    end
    return tracks;
  endfunction

  function automatic jet_frame_t random_jets(inout longint unsigned state, input int filled_percent);
    jet_frame_t jets;
    /* verilator unroll_disable */
    for (int i = 0; i < JETS; i++) begin
      int pt;
      pt = draw_chance(state, filled_percent) ? draw(state, 1, 4000) : 0;
      if (pt != 0 && i > 0 && draw_chance(state, 10)) begin
        pt = int'(jet_pt(jets[draw(state, 0, i - 1)]));
      end
      jets[i] = make_jet(pt, draw(state, -400, 400), draw(state, -1024, 1023), draw_chance(state, 50));
    end
    return jets;
  endfunction

  function automatic event_data_t normal_event(inout longint unsigned state);
    event_data_t data;
    int vertex;
    vertex = draw(state, -600, 600);
    data.vertex = Z0_W'(vertex);
    data.tracks = random_tracks(state, vertex, 400);
    data.jets = random_jets(state, draw(state, 15, 95));
    return data;
  endfunction

  function automatic event_data_t extreme_event(inout longint unsigned state);
    event_data_t data;
    int vertex;
    int kind;
    int filled;
    kind = draw(state, 0, 8);
    vertex = draw_mixed(state, -2048, 2047, 0, -2048, 2047);
    data.vertex = Z0_W'(vertex);
    data.tracks = random_tracks(state, vertex, 4095);
    data.jets = random_jets(state, 60);
    case (kind)
      // sum saturation
      0: begin
        /* verilator unroll_disable */
        for (int i = 0; i < EVENT_TRACKS; i++) begin
          data.tracks[i] = make_track(draw_mixed(state, 16383, 16383, 16382, 8000, 16383),
                                      clamp(vertex + draw(state, -3, 3), -2048, 2047), 15, 1'b1);
        end
      end
      // every candidate empty, other fields left set
      1: begin
        /* verilator unroll_disable */
        for (int i = 0; i < JETS; i++) begin
          data.jets[i][JET_PT_LSB +: PT_W] = '0;
        end
      end
      // one to three jets
      2: begin
        filled = draw(state, 1, 3);
        /* verilator unroll_disable */
        for (int i = 0; i < JETS; i++) begin
          data.jets[i][JET_PT_LSB +: PT_W] = '0;
        end
        /* verilator unroll_disable */
        for (int n = 0; n < filled; n++) begin
          data.jets[draw(state, 0, JETS - 1)][JET_PT_LSB +: PT_W] = PT_W'(draw(state, 1, 16383));
        end
      end
      // equal pt and symmetric angles: equal keys apart from the index, equal scores
      3: begin
        int pt;
        pt = draw_mixed(state, 100, 16383, 1, 1, 16383);
        /* verilator unroll_disable */
        for (int i = 0; i < JETS; i++) begin
          data.jets[i] = make_jet(draw_chance(state, 80) ? pt : 0, draw_pick(state, 0, 0, 8, -8),
                                  draw_pick(state, 0, 360, 720, -360),
                                  draw_chance(state, 50));
        end
      end
      // eta and phi extremes and the phi wrap
      4: begin
        /* verilator unroll_disable */
        for (int i = 0; i < JETS; i++) begin
          int phi [4];
          int pt;
          int eta;
          phi[0] = draw_pick(state, -1024, 1023, 720, -720);
          phi[1] = draw_pick(state, 719, -719, 721, -721);
          phi[2] = draw_pick(state, 0, 1, -1, 1022);
          phi[3] = draw(state, -1024, 1023);
          pt = draw_mixed(state, 16383, 1, 0, 1, 16383);
          eta = draw_pick(state, -512, 511, 0, -511);
          data.jets[i] = make_jet(pt, eta, phi[draw(state, 0, 3)], draw_chance(state, 50));
        end
      end
      // coincident jets: zero masses
      5: begin
        int eta;
        int phi;
        eta = draw(state, -512, 511);
        phi = draw(state, -1024, 1023);
        /* verilator unroll_disable */
        for (int i = 0; i < JETS; i++) begin
          data.jets[i] = make_jet(draw_chance(state, 70) ? draw(state, 1, 16383) : 0, eta, phi, draw_chance(state, 50));
        end
        if (draw_chance(state, 50)) begin
          data.jets[draw(state, 0, JETS - 1)] = make_jet(draw(state, 1, 16383), -eta, phi, 1'b0);
        end
      end
      // m2 saturation
      6: begin
        /* verilator unroll_disable */
        for (int i = 0; i < JETS; i++) begin
          data.jets[i] = make_jet(draw_mixed(state, 16383, 16383, 16000, 0, 16383),
                                  draw_pick(state, -512, 511, -512, 0), draw_pick(state, 720, -720, 0, 1023),
                                  draw_chance(state, 50));
        end
      end
      // vertex against the far end of the z0 range
      7: begin
        /* verilator unroll_disable */
        for (int i = 0; i < EVENT_TRACKS; i++) begin
          data.tracks[i] = make_track(draw(state, 0, 16383), draw_pick(state, -2048, 2047, -vertex, vertex),
                                      draw(state, 0, 15), draw_chance(state, 95));
        end
      end
      default: ;
    endcase
    return data;
  endfunction

  // tracks and jets on the edges of the cuts in the registers
  function automatic event_data_t edge_event(inout longint unsigned state, input config_t cfg);
    event_data_t data;
    int vertex;
    int window;
    vertex = draw(state, -1500, 1500);
    window = int'(cfg.z0_window);
    data.vertex = Z0_W'(vertex);
    data.tracks = random_tracks(state, vertex, 100);
    /* verilator unroll_disable */
    for (int i = 0; i < EVENT_TRACKS; i++) begin
      int z0;
      int quality;
      int pt;
      z0 = vertex + draw_pick(state, window, -window, window + 1, -window - 1);
      if (z0 < -2048 || z0 > 2047) begin
        z0 = vertex;
      end
      quality = draw_pick(state, int'(cfg.quality_min), int'(cfg.quality_min), int'(cfg.quality_min) - 1, 15);
      pt = draw_pick(state, int'(cfg.pt_min), int'(cfg.pt_min) - 1, int'(cfg.pt_clip), int'(cfg.pt_clip) + 1);
      data.tracks[i] = make_track(clamp(pt, 0, 16383), z0, clamp(quality, 0, 15), draw_chance(state, 95));
    end
    data.jets = random_jets(state, 70);
    /* verilator unroll_disable */
    for (int i = 0; i < JETS; i++) begin
      if (draw_chance(state, 50)) begin
        data.jets[i][JET_PT_LSB +: PT_W] = PT_W'(clamp(int'(cfg.jet_threshold) + draw(state, -1, 1), 0, 16383));
      end
    end
    return data;
  endfunction

  // sum of 16 tracks at 16383 and one at extra, every track selected
  function automatic event_data_t saturation_edge_event(inout longint unsigned state, input int extra);
    event_data_t data;
    data = normal_event(state);
    data.vertex = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < EVENT_TRACKS; i++) begin
      data.tracks[i] = make_track(i < 16 ? 16383 : i == 16 ? extra : 0, 0, 0, i <= 16);
    end
    return data;
  endfunction

  // APB
  // The slave registers its response, so an unobstructed transfer sees
  // apb_pready low in its first access cycle only.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int stalls,
                              output real done_ns);
    bit settled;
    if ($realtime != apb_end_ns) begin
      @(negedge pclk);
    end
    settled = !apb_reset_low && $realtime > apb_rise_ns + 8.0 * PCLK_HALF_NS;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    stalls = 0;
    #1;
    while (apb_pready !== 1'b1) begin
      stalls++;
      if (stalls > 5000) begin
        fail($sformatf("APB transfer to %h never completes", address));
        break;
      end
      @(negedge pclk);
      #1;
    end
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (settled && (!write || register_index(address) < 0) && stalls != 1) begin
      fail($sformatf("APB %s of %h took %0d wait states", write ? "write" : "read", address, stalls));
    end
    if (settled && write && stalls > 9) begin
      fail($sformatf("APB write to %h waited %0d cycles for the transfer", address, stalls));
    end
    if (error && !write && read_data !== '0) begin
      fail($sformatf("APB read of %h with pslverr returned %h", address, read_data));
    end
    done_ns = $realtime + PCLK_HALF_NS - 1.0;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_end_ns = $realtime;
  endtask

  // Every APB access goes through one server process, so that the transfer
  // and its bookkeeping are compiled once.
  task automatic apb_server();
    logic [31:0] read_data;
    bit error;
    int index;
    forever begin
      wait (apb_busy);
      apb_transfer(apb_order_write, apb_order_address, apb_order_data, read_data, error, apb_stalls, apb_done_ns);
      apb_read_data = read_data;
      if (error != apb_order_error) begin
        fail($sformatf("APB %s of %h: pslverr %b, expected %b", apb_order_write ? "write" : "read", apb_order_address,
                       error, apb_order_error));
      end
      index = register_index(apb_order_address);
      if (apb_order_write && !apb_order_error && index >= 0) begin
        register_value[index] = apb_order_data & register_mask(index);
        if (!core_reset_low) begin
          push_version(shadow_config(), 1'b0, apb_done_ns,
                       apb_done_ns + 4.0 * 2.0 * PCLK_HALF_NS + 4.0 * period_ns);
        end
      end
      if (!apb_order_write && !error) begin
        if (index >= 0 && read_data !== register_value[index]) begin
          fail($sformatf("APB read of %h gave %h, expected %h", apb_order_address, read_data, register_value[index]));
        end
        if (apb_order_address == REVISION_ADDRESS && read_data !== REVISION_VALUE) begin
          fail($sformatf("REVISION reads %h, expected %h", read_data, REVISION_VALUE));
        end
        if (apb_order_address == ADDR_CORE_STATUS && read_data[31:2] !== '0) begin
          fail($sformatf("CORE_STATUS unused bits set: %h", read_data));
        end
        if ((apb_order_address == ADDR_RECORD_COUNT || apb_order_address == ADDR_DROP_COUNT)
            && read_data[31:STATUS_W] !== '0) begin
          fail($sformatf("status counter at %h has upper bits set: %h", apb_order_address, read_data));
        end
      end
      apb_busy = 1'b0;
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit expect_error);
    apb_order_write = write;
    apb_order_address = address;
    apb_order_data = write ? data : 32'(random64());
    apb_order_error = expect_error;
    apb_busy = 1'b1;
    wait (!apb_busy);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data, 1'b0);
  endtask

  // wait cycles of a write with no transfer in progress
  task automatic measure_free_write();
    #300;
    apb_access(1'b1, ADDR_PT_MIN, register_value[2], 1'b0);
    apb_free_stalls = apb_stalls;
    #300;
  endtask

  task automatic apb_read_checked(input logic [11:0] address, input bit expect_error, output logic [31:0] data);
    apb_access(1'b0, address, '0, expect_error);
    data = apb_read_data;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, 1'b0);
    data = apb_read_data;
  endtask

  task automatic check_registers();
    logic [11:0] addresses [5];
    addresses = '{ADDR_Z0_WINDOW, ADDR_QUALITY_MIN, ADDR_PT_MIN, ADDR_PT_CLIP, ADDR_JET_THRESHOLD};
    /* verilator unroll_disable */
    foreach (addresses[i]) begin
      apb_access(1'b0, addresses[i], '0, 1'b0);
    end
  endtask

  // A write to REVISION is refused and changes no register. Each write is
  // followed by a read of every register, and CORE_STATUS right behind it
  // would show a configuration transfer that the write started. Call it with
  // no transfer in progress and the core out of reset.
  task automatic check_revision(string where);
    logic [31:0] data;
    logic [31:0] patterns [3];
    patterns[0] = 32'hFFFFFFFF;
    patterns[1] = 32'h00000000;
    patterns[2] = ~REVISION_VALUE;
    check_counters();
    apb_read(REVISION_ADDRESS, data);
    /* verilator unroll_disable */
    foreach (patterns[p]) begin
      apb_access(1'b1, REVISION_ADDRESS, patterns[p], 1'b1);
      apb_read(ADDR_CORE_STATUS, data);
      expect_count($sformatf("CORE_STATUS %s, after writing %h to REVISION", where, patterns[p]), int'(data), 0);
      apb_read(REVISION_ADDRESS, data);
      check_registers();
      check_counters();
    end
  endtask

  function automatic logic [11:0] random_register();
    case (random_range(0, 4))
      0: return ADDR_Z0_WINDOW;
      1: return ADDR_QUALITY_MIN;
      2: return ADDR_PT_MIN;
      3: return ADDR_PT_CLIP;
      default: return ADDR_JET_THRESHOLD;
    endcase
  endfunction

  function automatic logic [31:0] moderate_value(logic [11:0] address);
    case (address)
      ADDR_Z0_WINDOW: return 32'(random_range(30, 1200));
      ADDR_QUALITY_MIN: return 32'(random_range(0, 6));
      ADDR_PT_MIN: return 32'(random_range(0, 60));
      ADDR_PT_CLIP: return 32'(random_range(60, 3000));
      default: return 32'(random_range(0, 800));
    endcase
  endfunction

  function automatic logic [31:0] extreme_value(logic [11:0] address);
    logic [31:0] value;
    value = chance(30) ? 32'(random64()) : chance(50) ? 32'hFFFFFFFF : 32'h0;
    if (chance(30)) begin
      value = moderate_value(address);
    end
    return value;
  endfunction

  // waiting and status
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(int at);
    while (cycle < at) begin
      @(cycle_done);
    end
  endtask

  task automatic wait_drain();
    while (cycle <= plan_end + LATENCY_BOUND + SLOT_CYCLES || expected_queue.size() != 0
           || request_queue.size() != 0 || readout_state != READOUT_IDLE) begin
      @(cycle_done);
    end
  endtask

  // The status registers are snapshots at most 100 ns old. The model counts
  // are masked to the register width, because a 16-bit cast of an int would
  // sign-extend counts from 32768 on.
  task automatic check_counters();
    logic [31:0] data;
    logic [31:0] expected;
    wait_drain();
    #200;
    apb_read(ADDR_RECORD_COUNT, data);
    expected = 32'(model_records) & 32'((1 << STATUS_W) - 1);
    if (data !== expected) begin
      fail($sformatf("RECORD_COUNT is %0d, expected %0d", data, expected));
    end
    apb_read(ADDR_DROP_COUNT, data);
    expected = 32'(model_drops) & 32'((1 << STATUS_W) - 1);
    if (data !== expected) begin
      fail($sformatf("DROP_COUNT is %0d, expected %0d", data, expected));
    end
  endtask

  // A snapshot read during traffic lies between the model count 100 ns
  // before the read, less the lag of drops counted at record assembly, and
  // the count at the read.
  task automatic check_counters_live();
    logic [31:0] data;
    count_mark_t early;
    int oldest;
    oldest = cycle - int'(100.0 / period_ns) - LATENCY_BOUND - 8;
    if (core_reset_low || core_reset_cycle > oldest - 300) begin
      return;
    end
    apb_read(ADDR_RECORD_COUNT, data);
    early = counts_at(oldest);
    if (int'(data) < early.records || int'(data) > model_records) begin
      fail($sformatf("RECORD_COUNT snapshot %0d outside %0d to %0d", data, early.records, model_records));
    end
    oldest = cycle - int'(100.0 / period_ns) - LATENCY_BOUND - 8;
    apb_read(ADDR_DROP_COUNT, data);
    early = counts_at(oldest);
    if (int'(data) < early.drops || int'(data) > model_drops) begin
      fail($sformatf("DROP_COUNT snapshot %0d outside %0d to %0d", data, early.drops, model_drops));
    end
  endtask

  function automatic void request(logic [BX_W-1:0] bx, int at, int after_result, int expect_kind, int distance,
                                  int ready_mode);
    request_t entry;
    entry.bx = bx;
    entry.at_cycle = at;
    entry.after_result = after_result;
    entry.expect_kind = expect_kind;
    entry.distance = distance;
    entry.ready_mode = ready_mode;
    request_queue.push_back(entry);
  endfunction

  function automatic void expect_records(int first, int last, bit present);
    /* verilator unroll_disable */
    for (int bx = first; bx <= last; bx++) begin
      if (result_by_bx.exists(bx) != present) begin
        fail($sformatf("bx %0d %s a record", bx, present ? "has no" : "should not have"));
      end
    end
  endfunction

  function automatic void expect_count(string what, int value, int expected);
    if (value != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, value, expected));
    end
  endfunction

  // resets
  task automatic pulse_core_reset(real width_ns);
    rst_n = 1'b0;
    core_reset_fall();
    #(width_ns);
    rst_n = 1'b1;
    core_reset_rise();
  endtask

  task automatic pulse_apb_reset(real width_ns);
    presetn = 1'b0;
    apb_reset_low = 1'b1;
    registers_to_defaults();
    push_version(DEFAULT_CONFIG, 1'b0, $realtime, $realtime + width_ns + RESEND_NS);
    #(width_ns);
    presetn = 1'b1;
    apb_reset_low = 1'b0;
    apb_rise_ns = $realtime;
  endtask

  // tests

  // One event in every slot. The jet offset is held for the whole run: a
  // lower offset in the next slot breaks the 25-cycle rule, and a higher one
  // stretches the span from the first to the last record beyond 25 cycles
  // an event. The seed picks the offset.
  task automatic test_workload();
    int events;
    int offset;
    real cycles_per_event;
    events = 400;
    void'($value$plusargs("events=%d", events));
    anchor_cycle = cycle + 40;
    offset = random_range(0, JET_START_LAST);
    /* verilator unroll_disable */
    for (int k = 0; k < events; k++) begin
      plan_event(k, offset, k == 0 ? slot_cycle(0, -random_range(1, 20)) : vertex_time(k), normal_event(rng_state));
    end
    while (cycle < plan_end - 200) begin
      wait_cycles(random_range(300, 900));
      if (result_count > 4) begin
        request(result_bx - BX_W'(random_range(0, 3)), cycle + 1, -1, EXPECT_MODEL, 0, READY_RANDOM);
      end
      if (chance(40)) begin
        logic [11:0] address;
        address = random_register();
        apb_write(address, moderate_value(address));
      end
      check_counters_live();
    end
    check_counters();
    expect_count("records", result_count, events);
    if (result_count > 1) begin
      cycles_per_event = real'(last_result_cycle - first_result_cycle) / real'(result_count - 1);
      $display("FIGURE cycles_per_event %0.3f", cycles_per_event);
    end
  endtask

  task automatic test_extremes();
    int events;
    int offset;
    int slot;
    int previous;
    events = 250;
    void'($value$plusargs("events=%d", events));

    // sums around the 18-bit limit with every track taken
    apb_write(ADDR_Z0_WINDOW, 32'd4095);
    apb_write(ADDR_QUALITY_MIN, 32'd0);
    apb_write(ADDR_PT_MIN, 32'd0);
    apb_write(ADDR_PT_CLIP, 32'd16383);
    #100;
    anchor_cycle = cycle + 40;
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      plan_event(k, 5, k == 0 ? slot_cycle(0, -2) : vertex_time(k), saturation_edge_event(rng_state, 13 + k));
    end
    wait_drain();
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      expect_count($sformatf("sum of bx %0d", k), int'(result_by_bx[k][REC_SUM_LSB +: SUM_W]),
                   clamp(16 * 16383 + 13 + k, 0, (1 << SUM_W) - 1));
    end

    // cuts on their edges, under the defaults and under a set of odd values
    realign(40);
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      plan_event(k, 5, vertex_time(k), edge_event(rng_state, shadow_config()));
    end
    wait_drain();
    apb_write(ADDR_Z0_WINDOW, 32'd0);
    apb_write(ADDR_QUALITY_MIN, 32'd15);
    apb_write(ADDR_PT_MIN, 32'd16383);
    apb_write(ADDR_JET_THRESHOLD, 32'd16382);
    #100;
    realign(40);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      plan_event(k, 5, vertex_time(k), edge_event(rng_state, shadow_config()));
    end
    wait_drain();
    apb_write(ADDR_Z0_WINDOW, 32'd37);
    apb_write(ADDR_QUALITY_MIN, 32'd7);
    apb_write(ADDR_PT_MIN, 32'd1);
    apb_write(ADDR_PT_CLIP, 32'd1);
    apb_write(ADDR_JET_THRESHOLD, 32'd0);
    #100;
    realign(40);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      plan_event(k, 5, vertex_time(k), edge_event(rng_state, shadow_config()));
    end
    wait_drain();
    apb_write(ADDR_Z0_WINDOW, 32'd200);
    apb_write(ADDR_QUALITY_MIN, 32'd1);
    apb_write(ADDR_PT_MIN, 32'd8);
    apb_write(ADDR_PT_CLIP, 32'd400);
    apb_write(ADDR_JET_THRESHOLD, 32'd120);
    #100;

    realign(40);
    slot = 0;
    previous = -1;
    /* verilator unroll_disable */
    for (int k = 0; k < events; k++) begin
      offset = chance(50) ? random_range(0, JET_START_LAST) : chance(50) ? 0 : JET_START_LAST;
      // a lower offset would break the 25-cycle rule, so an empty slot comes first
      if (offset < previous) begin
        slot++;
      end
      plan_event(slot, offset, vertex_time(slot),
                 chance(15) ? edge_event(rng_state, shadow_config()) : extreme_event(rng_state));
      previous = offset;
      slot++;
    end
    while (cycle < plan_end - 100) begin
      logic [11:0] address;
      wait_cycles(random_range(200, 700));
      address = random_register();
      apb_write(address, extreme_value(address));
      if (chance(30) && result_count > 0) begin
        request(result_bx, cycle + 1, -1, EXPECT_MODEL, 0, READY_RANDOM);
      end
    end
    check_counters();
    expect_count("records", result_count, events + 20);
  endtask

  task automatic test_framing();
    event_data_t data [64];
    logic [Z0_W-1:0] vertex_a;
    logic [Z0_W-1:0] vertex_b;
    track_frame_t spare_tracks;
    int first;
    int slot;
    int bursts [3];
    int burst_slots;

    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      data[k] = normal_event(rng_state);
    end
    anchor_cycle = cycle + 60;

    // before the grid is anchored: jets and stray track beats are ignored
    plan_jet_frame(slot_cycle(0, -40), data[63].jets, JET_BEATS, -1, 1'b0);
    plan_stray_tracks(slot_cycle(0, -30), 6);
    plan_stray_jets(slot_cycle(0, -20), 3);

    // anchoring cycle with the jet frame in the same cycle, vertex from before
    plan_event(0, 0, slot_cycle(0, -8), data[0]);

    // jet offsets 21, 5, 5 and 21, 0, 21
    plan_event(1, 21, slot_cycle(0, 5), data[1]);
    plan_event(2, 5, slot_cycle(1, 10), data[2]);
    plan_event(3, 5, slot_cycle(2, 3), data[3]);
    plan_event(4, 21, slot_cycle(3, 20), data[4]);
    plan_event(5, 0, slot_cycle(4, 7), data[5]);
    plan_event(6, 21, slot_cycle(5, 24), data[6]);

    // missing jet frame
    plan_event(7, -1, slot_cycle(6, 12), data[7]);

    // slot 8 empty; then the vertex at each offset 1 to 24 of the previous slot and at offset 0
    /* verilator unroll_disable */
    for (int j = 1; j <= SLOT_CYCLES; j++) begin
      event_data_t one;
      one = normal_event(rng_state);
      one.vertex = Z0_W'(random_range(-900, 900));
      one.tracks = random_tracks(rng_state, int'(one.vertex), 250);
      plan_event(8 + j, 10, slot_cycle(7 + j, j), one);
    end

    // slot 34: no vertex; 35: two vertices; 36: vertex at offset 0 replaces the pending one
    plan_event(34, 10, 0, data[8]);
    vertex_a = Z0_W'(random_range(-500, -100));
    vertex_b = Z0_W'(random_range(100, 500));
    data[9].tracks = random_tracks(rng_state, 0, 600);
    plan_vertex(slot_cycle(34, 3), vertex_a);
    data[9].vertex = vertex_b;
    plan_event(35, 10, slot_cycle(34, 17), data[9]);
    data[10].tracks = random_tracks(rng_state, 0, 600);
    plan_vertex(slot_cycle(35, 10), vertex_a);
    data[10].vertex = vertex_b;
    plan_event(36, 10, slot_cycle(36, 0), data[10]);

    // slot 37 lost with its vertex: slot 38 must not use it
    plan_vertex(slot_cycle(36, 15), vertex_a);
    plan_event(38, 10, 0, data[11]);
    plan_event(39, 10, slot_cycle(38, 4), data[12]);

    // missing crossings: gaps of one and two slots
    plan_event(41, 10, slot_cycle(40, 8), data[13]);
    plan_event(44, 10, slot_cycle(43, 2), data[14]);

    // off-grid track start at offset 7, its beats run into slot 46
    spare_tracks = data[15].tracks;
    plan_track_frame(slot_cycle(45, 7), spare_tracks, TRACK_BEATS, -1, 1'b0);
    plan_jet_frame(slot_cycle(45, 12), data[15].jets, JET_BEATS, -1, 1'b0);
    plan_vertex(slot_cycle(44, 20), data[15].vertex);
    plan_event(47, 12, slot_cycle(46, 9), data[16]);

    // broken frames
    plan_track_frame(slot_cycle(48, 0), data[17].tracks, TRACK_BEATS, 10, 1'b0);
    plan_jet_frame(slot_cycle(48, 12), data[17].jets, JET_BEATS, -1, 1'b0);
    plan_vertex(slot_cycle(47, 12), data[17].vertex);
    plan_track_frame(slot_cycle(49, 0), data[18].tracks, TRACK_BEATS, 5, 1'b1);
    plan_jet_frame(slot_cycle(49, 12), data[18].jets, JET_BEATS, -1, 1'b0);
    plan_vertex(slot_cycle(48, 12), data[18].vertex);
    plan_track_frame(slot_cycle(50, 0), data[19].tracks, TRACK_BEATS, -1, 1'b0);
    plan_jet_frame(slot_cycle(50, 12), data[19].jets, JET_BEATS, 2, 1'b0);
    plan_vertex(slot_cycle(49, 12), data[19].vertex);
    plan_track_frame(slot_cycle(51, 0), data[20].tracks, TRACK_BEATS, -1, 1'b0);
    plan_jet_frame(slot_cycle(51, 12), data[20].jets, JET_BEATS, 1, 1'b1);
    plan_vertex(slot_cycle(50, 12), data[20].vertex);
    plan_track_frame(slot_cycle(52, 0), data[21].tracks, TRACK_BEATS, -1, 1'b0);
    plan_jet_frame(slot_cycle(52, 21), data[21].jets, JET_BEATS, 3, 1'b0);
    plan_vertex(slot_cycle(51, 12), data[21].vertex);

    // jet start at offset 22 is rejected; its beats spill into slot 54
    plan_event(53, 22, slot_cycle(52, 15), data[22]);

    // the rejected start does not restart the 25-cycle count
    plan_event(54, 5, slot_cycle(53, 12), data[23]);

    // stray jet beats ahead of a good frame
    plan_stray_jets(slot_cycle(55, 0), 3);
    plan_event(55, 10, slot_cycle(54, 12), data[24]);

    // a broken frame still holds off the next start for 25 cycles
    plan_track_frame(slot_cycle(56, 0), data[25].tracks, TRACK_BEATS, -1, 1'b0);
    plan_jet_frame(slot_cycle(56, 21), data[25].jets, JET_BEATS, 1, 1'b0);
    plan_vertex(slot_cycle(55, 12), data[25].vertex);
    plan_event(57, 0, slot_cycle(56, 12), data[26]);
    plan_event(58, 8, slot_cycle(57, 12), data[27]);

    // starts 24 cycles apart are rejected, 25 apart accepted
    plan_event(59, 10, slot_cycle(58, 12), data[28]);
    plan_event(60, 9, slot_cycle(59, 12), data[29]);
    plan_event(61, 10, slot_cycle(60, 12), data[30]);
    plan_event(62, 10, slot_cycle(61, 12), data[31]);

    check_counters();

    // outcome worked by hand
    expect_records(0, 1, 1'b1);
    expect_records(2, 2, 1'b0);
    expect_records(3, 4, 1'b1);
    expect_records(5, 5, 1'b0);
    expect_records(6, 6, 1'b1);
    expect_records(7, 8, 1'b0);
    expect_records(9, 33, 1'b1);
    expect_records(34, 34, 1'b0);
    expect_records(35, 36, 1'b1);
    expect_records(37, 38, 1'b0);
    expect_records(39, 39, 1'b1);
    expect_records(40, 40, 1'b0);
    expect_records(41, 41, 1'b1);
    expect_records(42, 43, 1'b0);
    expect_records(44, 44, 1'b1);
    expect_records(45, 46, 1'b0);
    expect_records(47, 47, 1'b1);
    expect_records(48, 53, 1'b0);
    expect_records(54, 55, 1'b1);
    expect_records(56, 57, 1'b0);
    expect_records(58, 59, 1'b1);
    expect_records(60, 60, 1'b0);
    expect_records(61, 62, 1'b1);
    expect_count("records", result_count, 42);
    expect_count("drops", model_drops, 23);

    // vertex choice in slots 35 and 36
    /* verilator unroll_disable */
    for (slot = 35; slot <= 36; slot++) begin
      if (result_by_bx.exists(slot)) begin
        first = int'(result_by_bx[slot][REC_SUM_LSB +: SUM_W]);
        expect_count($sformatf("sum of bx %0d", slot), first,
                     int'(track_sum(data[slot - 26].tracks, vertex_b, shadow_config())));
      end
    end

    // DROP_COUNT with bit 13 set, then bits 13 to 15, then past its wrap
    bursts = '{180, 1000, 200};
    burst_slots = 0;
    /* verilator unroll_disable */
    foreach (bursts[i]) begin
      realign(40);
      plan_drop_burst(0, bursts[i]);
      burst_slots += bursts[i];
      check_counters();
      expect_count("drops after the burst", model_drops, 23 + 49 * burst_slots);
    end
  endtask

  // Jets at offset 21 in every slot while the configuration keeps changing.
  task automatic test_offset21();
    int events;
    events = 300;
    void'($value$plusargs("events=%d", events));
    anchor_cycle = cycle + 40;
    /* verilator unroll_disable */
    for (int k = 0; k < events; k++) begin
      event_data_t one;
      one = normal_event(rng_state);
      one.tracks = random_tracks(rng_state, int'(one.vertex), 1200);
      plan_event(k, JET_START_LAST, k == 0 ? slot_cycle(0, -3) : vertex_time(k), one);
    end
    while (cycle < plan_end) begin
      logic [11:0] address;
      address = random_register();
      apb_write(address, moderate_value(address));
      if (chance(10)) begin
        check_counters_live();
      end
    end
    check_counters();
    expect_count("records", result_count, events);
  endtask

  task automatic test_readout();
    int events;
    int offset;
    int offsets [300];
    events = 300;

    // never written since reset
    request(12'd5, cycle + 5, -1, EXPECT_ZERO, 0, READY_RANDOM);
    wait_drain();

    anchor_cycle = cycle + 40;
    offset = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < events; k++) begin
      event_data_t one;
      int jet_offset;
      int vertex_at;
      one = normal_event(rng_state);
      if (k > 0 && chance(4)) begin
        offset = clamp(offset + 1, 0, 12);
      end
      jet_offset = offset;
      offsets[k] = offset;
      vertex_at = k == 0 ? slot_cycle(0, -4) : vertex_time(k);
      if (k == 270) begin
        vertex_at = 0;
      end
      if (k == 275) begin
        jet_offset = -1;
      end
      if (k == 280) begin
        plan_track_frame(slot_cycle(k, 0), one.tracks, TRACK_BEATS, -1, 1'b0);
        plan_jet_frame(slot_cycle(k, offset), one.jets, JET_BEATS, 2, 1'b0);
        plan_vertex(vertex_at, one.vertex);
        continue;
      end
      plan_event(k, jet_offset, vertex_at, one);
    end

    // request in the cycle of the record
    request(12'd10, -1, 10, EXPECT_DISTANCE, 0, READY_ALWAYS);
    wait_until(slot_cycle(12, 0));
    if (!latency_known) begin
      fail("no record by slot 12");
    end

    // requests from 4 cycles ahead of the record write to its own cycle
    /* verilator unroll_disable */
    for (int k = 20; k < 25; k++) begin
      request(BX_W'(k), slot_cycle(k, offsets[k]) + JET_BEATS - 1 + latency - (k - 20), -1, EXPECT_MODEL, 0,
              READY_RANDOM);
    end
    request(12'd30, slot_cycle(40, 0), -1, EXPECT_DISTANCE, 0, READY_HOLD);

    // in flight: slot 262 is read while its track frame arrives
    request(12'd262, slot_cycle(262, 10), -1, EXPECT_DISTANCE, 256, READY_RANDOM);
    // in flight and held while its own record replaces the old one
    request(12'd266, slot_cycle(266, offsets[266]) + JET_BEATS - 1 + latency - 10, -1, EXPECT_DISTANCE, 256,
            READY_HOLD);
    // overwritten: bx 10 after bx 266
    request(12'd10, slot_cycle(270, 0), -1, EXPECT_DISTANCE, BX_SLOTS - 256, READY_RANDOM);
    // dropped: no vertex in slot 270, no jet frame in 275, broken jet frame in 280
    request(12'd270, slot_cycle(274, 0), -1, EXPECT_ZERO, 0, READY_RANDOM);
    request(12'd14, slot_cycle(274, 12), -1, EXPECT_ZERO, 0, READY_ALWAYS);
    request(12'd275, slot_cycle(277, 0), -1, EXPECT_ZERO, 0, READY_RANDOM);
    request(12'd280, slot_cycle(286, 0), -1, EXPECT_ZERO, 0, READY_RANDOM);
    request(12'd281, slot_cycle(290, 0), -1, EXPECT_DISTANCE, 0, READY_HOLD);
    request(12'd299, slot_cycle(305, 0), -1, EXPECT_DISTANCE, 0, READY_RANDOM);
    request(12'd43, slot_cycle(305, 0), -1, EXPECT_DISTANCE, BX_SLOTS - 256, READY_RANDOM);

    check_counters();
    expect_count("records", result_count, events - 3);
  endtask

  task automatic test_wrap();
    anchor_cycle = cycle + 40;
    plan_event(0, 3, slot_cycle(0, -5), normal_event(rng_state));
    /* verilator unroll_disable */
    for (int k = 3830; k <= 3850; k++) begin
      plan_event(k, 6, vertex_time(k), normal_event(rng_state));
    end
    /* verilator unroll_disable */
    for (int k = 4086; k <= 4105; k++) begin
      plan_event(k, 6, vertex_time(k), normal_event(rng_state));
    end
    request(12'd4095, -1, 4095, EXPECT_DISTANCE, 0, READY_ALWAYS);
    request(12'd4, slot_cycle(4100, 5), -1, EXPECT_DISTANCE, 256, READY_RANDOM);
    request(12'd0, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 0, READY_RANDOM);
    request(12'd4095, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 0, READY_RANDOM);
    request(12'd4094, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 0, READY_HOLD);
    request(12'd3840, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, BX_SLOTS - 256, READY_RANDOM);
    request(12'd9, slot_cycle(4108, 0), -1, EXPECT_DISTANCE, 0, READY_RANDOM);
    request(12'd3850, slot_cycle(4108, 0), -1, EXPECT_ZERO, 0, READY_RANDOM);
    check_counters();
    expect_count("records", result_count, 1 + 21 + 20);
    expect_records(3830, 3850, 1'b1);
    expect_records(4086, 4095, 1'b1);
    expect_records(0, 9, 1'b1);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;

    measure_free_write();

    // traffic, then a long reset in the middle of a track frame with a response held
    anchor_cycle = cycle + 40;
    /* verilator unroll_disable */
    for (int k = 0; k < 22; k++) begin
      plan_event(k, k / 2, k == 0 ? slot_cycle(0, -2) : vertex_time(k), normal_event(rng_state));
    end
    wait_until(slot_cycle(20, 0));
    request(result_bx, cycle + 1, -1, EXPECT_MODEL, 0, READY_HOLD);
    wait_until(slot_cycle(20, 12));
    fork
      pulse_core_reset(150.0);
      begin
        #25;
        apb_read(ADDR_CORE_STATUS, data);
        if (data[0] !== 1'b1) begin
          fail($sformatf("CORE_STATUS is %h in the core reset", data));
        end
        apb_access(1'b1, ADDR_PT_CLIP, 32'(random_range(20, 90)), 1'b0);
        expect_count("wait cycles of a write in the core reset", apb_stalls, apb_free_stalls);
        request(12'd7, cycle + 1, -1, EXPECT_ZERO, 0, READY_RANDOM);
        apb_read(REVISION_ADDRESS, data);
        apb_access(1'b1, REVISION_ADDRESS, 32'hFFFFFFFF, 1'b1);
      end
    join

    // the first track start after the synchronizer releases anchors the grid
    // again, and the new clip reaches the events
    anchor_cycle = cycle + RESET_RELEASE + 1;
    /* verilator unroll_disable */
    for (int k = 0; k < 30; k++) begin
      plan_event(k, k / 3, k == 0 ? slot_cycle(0, 0) : slot_cycle(k, -2), normal_event(rng_state));
    end
    check_counters();
    expect_records(6, 29, 1'b1);
    check_registers();
    apb_read(ADDR_CORE_STATUS, data);
    expect_count("CORE_STATUS after the core reset", int'(data), 0);
    check_revision("after the core reset");

    // reset shorter than one pclk period, in the fifth beat of a track frame
    realign(40);
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      plan_event(k, 4, vertex_time(k), normal_event(rng_state));
    end
    plan_track_frame(slot_cycle(6, 0), normal_event(rng_state).tracks, 5, -1, 1'b0);
    wait_until(slot_cycle(6, 2));
    #0.2;
    pulse_core_reset(3.0 * period_ns);
    wait_cycles(RESET_RELEASE + 4 + SLOT_CYCLES * 8);
    result_by_bx.delete();
    anchor_cycle = cycle + 6;
    /* verilator unroll_disable */
    for (int k = 0; k < 20; k++) begin
      plan_event(k, 10, slot_cycle(k, -1), normal_event(rng_state));
    end
    check_counters();
    expect_records(0, 19, 1'b1);

    // reset while a response is held, then a request in the first cycle after it
    realign(40);
    plan_event(0, 2, slot_cycle(0, -2), normal_event(rng_state));
    wait_until(slot_cycle(4, 0));
    request(result_bx, cycle + 1, -1, EXPECT_MODEL, 0, READY_HOLD);
    wait_cycles(15);
    request(result_bx, cycle + 1, -1, EXPECT_ZERO, 0, READY_ALWAYS);
    #0.3;
    pulse_core_reset(20.0);
    wait_drain();
    check_counters();
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    int threshold;

    apb_write(ADDR_Z0_WINDOW, 32'd900);
    apb_write(ADDR_QUALITY_MIN, 32'd3);
    apb_write(ADDR_PT_MIN, 32'd20);
    apb_write(ADDR_PT_CLIP, 32'd700);
    apb_write(ADDR_JET_THRESHOLD, 32'd50);
    check_registers();

    anchor_cycle = cycle + 150;
    /* verilator unroll_disable */
    for (int k = 0; k < 60; k++) begin
      plan_event(k, 7, k == 0 ? slot_cycle(0, -2) : vertex_time(k), normal_event(rng_state));
    end
    wait_until(slot_cycle(20, 0));

    // write started in the reset completes after it
    threshold = random_range(200, 400);
    fork
      pulse_apb_reset(45.0);
      begin
        #12;
        apb_access(1'b1, ADDR_JET_THRESHOLD, 32'(threshold), 1'b0);
      end
    join
    if (apb_done_ns < apb_rise_ns) begin
      fail("APB write completed in the APB reset");
    end
    check_registers();
    apb_read(REVISION_ADDRESS, data);
    apb_access(1'b1, REVISION_ADDRESS, 32'(threshold), 1'b1);
    check_registers();
    wait_until(slot_cycle(40, 0));

    // read in the first cycle after a second reset
    fork
      pulse_apb_reset(30.0);
      begin
        #8;
        apb_read(ADDR_Z0_WINDOW, data);
      end
    join
    check_registers();
    check_counters();
    expect_count("records", result_count, 60);
    check_revision("after the APB reset");
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] patterns [3];
    logic [11:0] unmapped [9];
    logic [11:0] refused [7];
    int busy_seen;

    // defaults and read-only registers
    measure_free_write();
    check_registers();
    apb_read(ADDR_RECORD_COUNT, data);
    expect_count("RECORD_COUNT after reset", int'(data), 0);
    apb_read(ADDR_DROP_COUNT, data);
    expect_count("DROP_COUNT after reset", int'(data), 0);
    apb_read(ADDR_CORE_STATUS, data);
    expect_count("CORE_STATUS when idle", int'(data), 0);
    check_revision("after power-up");

    // every read/write register with full, empty and mixed words
    patterns[0] = 32'hFFFFFFFF;
    patterns[1] = 32'h00000000;
    patterns[2] = 32'hA5A5A5A5;
    /* verilator unroll_disable */
    foreach (patterns[p]) begin
      apb_write(ADDR_Z0_WINDOW, patterns[p]);
      apb_write(ADDR_QUALITY_MIN, patterns[p] ^ 32'h1);
      apb_write(ADDR_PT_MIN, ~patterns[p]);
      apb_write(ADDR_PT_CLIP, patterns[p]);
      apb_write(ADDR_JET_THRESHOLD, patterns[p] ^ 32'h5A5A);
      check_registers();
    end

    // read-only and unmapped addresses
    apb_access(1'b1, ADDR_RECORD_COUNT, 32'hFFFF, 1'b1);
    apb_access(1'b1, ADDR_DROP_COUNT, 32'h1234, 1'b1);
    apb_access(1'b1, ADDR_CORE_STATUS, 32'h3, 1'b1);
    apb_read(ADDR_RECORD_COUNT, data);
    expect_count("RECORD_COUNT after a write", int'(data), 0);
    unmapped[0] = 12'h014;
    unmapped[1] = 12'h018;
    unmapped[2] = 12'h01C;
    unmapped[3] = 12'h034;
    unmapped[4] = 12'h030;
    unmapped[5] = 12'h100;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hFFC;
    unmapped[8] = 12'h02E;
    /* verilator unroll_disable */
    foreach (unmapped[i]) begin
      apb_access(1'b1, unmapped[i], 32'hFFFFFFFF, 1'b1);
      apb_read_checked(unmapped[i], 1'b1, data);
    end
    check_registers();

    // a write right behind another waits for the transfer
    busy_seen = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) begin
      apb_write(ADDR_PT_MIN, 32'(n));
      apb_access(1'b1, ADDR_PT_CLIP, 32'(200 + n), 1'b0);
      if (apb_stalls <= apb_free_stalls) begin
        fail("a write behind another write did not wait for the transfer");
      end
      apb_read(ADDR_CORE_STATUS, data);
      busy_seen += int'(data[1]);
    end
    $display("configuration transfer seen busy in %0d of 6 reads", busy_seen);

    // Writes that are refused must not wait for a transfer. Each one follows
    // a configuration write in the slot where CORE_STATUS shows the transfer.
    refused[0] = ADDR_RECORD_COUNT;
    refused[1] = ADDR_DROP_COUNT;
    refused[2] = ADDR_CORE_STATUS;
    refused[3] = unmapped[0];
    refused[4] = unmapped[4];
    refused[5] = unmapped[7];
    refused[6] = REVISION_ADDRESS;
    /* verilator unroll_disable */
    foreach (refused[i]) begin
      #100;
      apb_write(ADDR_QUALITY_MIN, 32'(i));
      apb_read(ADDR_CORE_STATUS, data);
      if (data[1] !== 1'b1) begin
        fail("no transfer in progress right after a configuration write");
      end
      #100;
      apb_write(ADDR_JET_THRESHOLD, 32'(300 + i));
      apb_access(1'b1, refused[i], 32'hFFFFFFFF, 1'b1);
      expect_count($sformatf("wait states of a refused write to %h during a transfer", refused[i]), apb_stalls,
                   apb_free_stalls);
    end
    apb_read(ADDR_DROP_COUNT, data);
    expect_count("DROP_COUNT after refused writes", int'(data), 0);
    check_registers();
    #300;
    apb_read(ADDR_CORE_STATUS, data);
    expect_count("CORE_STATUS after the transfers", int'(data), 0);

    // the configuration reaches the events, and the counters count
    apb_write(ADDR_Z0_WINDOW, 32'd300);
    apb_write(ADDR_QUALITY_MIN, 32'd2);
    apb_write(ADDR_PT_MIN, 32'd10);
    apb_write(ADDR_PT_CLIP, 32'd500);
    apb_write(ADDR_JET_THRESHOLD, 32'd200);
    #200;
    anchor_cycle = cycle + 40;
    /* verilator unroll_disable */
    for (int k = 0; k < 40; k++) begin
      plan_event(k, 5, k == 0 ? slot_cycle(0, -2) : (k % 7 == 3 ? 0 : vertex_time(k)), normal_event(rng_state));
    end
    check_counters();
    expect_count("records", result_count, 34);
    check_registers();
  endtask

  // Mixed random traffic with every kind of framing fault, readouts and
  // configuration writes.
  task automatic test_random();
    int slots;
    int slot;
    int offset;
    slots = 400;
    void'($value$plusargs("slots=%d", slots));
    anchor_cycle = cycle + 40;
    plan_event(0, 2, slot_cycle(0, -3), normal_event(rng_state));
    /* verilator unroll_disable */
    for (slot = 1; slot < slots; slot++) begin
      event_data_t one;
      int kind;
      int vertex_at;
      one = chance(20) ? extreme_event(rng_state) : normal_event(rng_state);
      offset = random_range(0, JET_START_LAST);
      vertex_at = chance(5) ? 0 : vertex_time(slot);
      if (chance(5) && vertex_at > slot_cycle(slot - 1, 1) + 1) begin
        plan_vertex(slot_cycle(slot - 1, 1), Z0_W'(random_range(-2048, 2047)));
      end
      kind = random_range(0, 99);
      if (kind < 60) begin
        plan_event(slot, offset, vertex_at, one);
      end else if (kind < 66) begin
        if (vertex_at > 0 && chance(50)) begin
          plan_vertex(vertex_at, one.vertex);
        end
      end else if (kind < 70) begin
        plan_event(slot, -1, vertex_at, one);
      end else if (kind < 74) begin
        plan_track_frame(slot_cycle(slot, 0), one.tracks, TRACK_BEATS, random_range(1, 23), chance(50));
        plan_jet_frame(slot_cycle(slot, offset), one.jets, JET_BEATS, -1, 1'b0);
        plan_vertex(vertex_at > 0 ? vertex_at : slot_cycle(slot, 0), one.vertex);
      end else if (kind < 79) begin
        plan_track_frame(slot_cycle(slot, 0), one.tracks, TRACK_BEATS, -1, 1'b0);
        plan_jet_frame(slot_cycle(slot, offset), one.jets, JET_BEATS, random_range(1, 3), chance(50));
        plan_vertex(vertex_at > 0 ? vertex_at : slot_cycle(slot, 0), one.vertex);
      end else if (kind < 83) begin
        // off-grid start kept inside the slot
        plan_track_frame(slot_cycle(slot, 1), one.tracks, random_range(1, TRACK_BEATS), -1, 1'b0);
        plan_jet_frame(slot_cycle(slot, offset), one.jets, JET_BEATS, -1, 1'b0);
      end else if (kind < 88) begin
        // jet start at offset 22 to 24, sof beat only
        plan_track_frame(slot_cycle(slot, 0), one.tracks, TRACK_BEATS, -1, 1'b0);
        plan_jet_frame(slot_cycle(slot, random_range(22, 24)), one.jets, 1, -1, 1'b0);
        plan_vertex(vertex_at > 0 ? vertex_at : slot_cycle(slot, 0), one.vertex);
      end else if (kind < 91) begin
        plan_jet_frame(slot_cycle(slot, offset), one.jets, JET_BEATS, -1, 1'b0);
      end else begin
        plan_event(slot, offset, vertex_at, one);
        plan_stray_tracks(slot_cycle(slot, TRACK_BEATS), 1);
      end
    end
    while (cycle < plan_end - 100) begin
      wait_cycles(random_range(60, 400));
      if (chance(60) && result_count > 0) begin
        request(BX_W'(cycle / SLOT_CYCLES) - BX_W'(random_range(0, 300)), cycle + 1, -1, EXPECT_MODEL, 0,
                chance(70) ? READY_RANDOM : READY_HOLD);
      end
      if (chance(25)) begin
        logic [11:0] address;
        address = random_register();
        apb_write(address, moderate_value(address));
      end
      if (chance(30)) begin
        check_counters_live();
      end
    end
    check_counters();
    $display("random: %0d records, %0d drops over %0d slots", model_records, model_drops, slots);
  endtask

  // main
  initial begin
    int seed;
    real watchdog_us;

    if (!REVISION_GIVEN) begin
      $display("BENCH FAIL: the bench define KT_REVISION (the REVISION value of the layout under test) is not set");
      $error("bench failed");
      $finish;
    end

    // every variable starts known, as gate-level runs fill the rest at random
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    plan_end = 0;
    anchor_cycle = 0;
    model_in_reset = 1'b1;
    model_records = 0;
    model_drops = 0;
    count_history.delete();
    core_reset_cycle = NEVER;
    version_floor = 0;
    latency_known = 1'b0;
    latency = 0;
    latency_max = 0;
    first_result_cycle = 0;
    last_result_cycle = 0;
    result_count = 0;
    result_cycle = NEVER;
    result_bx = '0;
    readout_state = READOUT_IDLE;
    readout_accept = 0;
    readout_beats = 0;
    readout_hold = 0;
    readout_record = '0;
    response_waiting = 1'b0;
    response_waiting_data = '0;
    response_waiting_last = 1'b0;
    readouts_done = 0;
    request_now = '{bx: '0, at_cycle: -1, after_result: -1, expect_kind: EXPECT_MODEL, distance: 0,
                    ready_mode: READY_ALWAYS};
    core_flush_cycle = -1;
    core_release_cycle = 0;
    core_quiet = 1'b0;
    apb_reset_edges = 0;
    apb_free_stalls = 0;
    apb_busy = 1'b0;
    apb_order_write = 1'b0;
    apb_order_address = '0;
    apb_order_data = '0;
    apb_order_error = 1'b0;
    apb_read_data = '0;
    apb_stalls = 0;
    apb_done_ns = 0.0;
    apb_rise_ns = 0.0;
    apb_end_ns = -1.0;
    model_reset();
    memory_clear_all();
    registers_to_defaults();
    versions.delete();

    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    // ports at rest, both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_low = 1'b1;
    apb_reset_low = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    trk_valid = 1'b0;
    trk_sof = 1'b0;
    trk_data = '0;
    vtx_valid = 1'b0;
    vtx_z0 = '0;
    jet_valid = 1'b0;
    jet_sof = 1'b0;
    jet_data = '0;
    rdo_req_valid = 1'b0;
    rdo_req_bx = '0;
    rdo_rsp_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    fork
      apb_server();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    #(40.0 * period_ns + 33.7);
    presetn = 1'b1;
    apb_reset_low = 1'b0;
    #7.9;
    rst_n = 1'b1;
    core_reset_rise();
    wait_cycles(RESET_RELEASE);
    checking = 1'b1;
    #(RESEND_NS);

    case (test_name)
      "workload": test_workload();
      "extremes": test_extremes();
      "framing": test_framing();
      "offset21": test_offset21();
      "readout": test_readout();
      "wrap": test_wrap();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb": test_apb();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain();

    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d events still without a record", expected_queue.size()));
    end
    $display("test %s: %0d records, %0d drops, %0d readouts, latency %0d cycles", test_name, result_count,
             model_drops, readouts_done, latency);
    finish_run();
  end

endmodule
