// Event framing: slot grid, vertex, frame checks, event store and status counters.
// The first track start after reset anchors a 25-cycle slot grid, and from then on
// every beat in the input registers has an offset and a BX. Track and jet frames are
// checked against the grid and decoded for the track sum and the jet capture, whose
// data registers load in the same edge as our valid registers. Per-event facts known
// at the track start and the sum are kept in a four-entry store indexed by bx[1:0].
module kt_event_ctrl
  import kt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 trk_valid,
  input  logic                 trk_sof,
  input  logic                 jet_valid,
  input  logic                 jet_sof,
  input  logic                 vtx_valid,
  input  logic [Z0_W-1:0]      vtx_z0,

  input  logic                 cfg_valid,
  input  config_t              cfg,

  output logic                 trk_beat_en,
  output logic                 trk_first,
  output logic                 trk_last,
  output logic [1:0]           trk_tag,
  output logic signed [Z0_W-1:0] trk_vertex,
  output config_t              trk_cfg,

  input  logic                 sum_valid,
  input  logic [1:0]           sum_tag,
  input  logic [SUM_W-1:0]     sum,

  output logic                 jet_beat_en,
  output logic [1:0]           jet_beat,
  output logic                 jet_last,
  output logic [TAG_W-1:0]     jet_tag,
  output logic [PT_W-1:0]      jet_threshold,

  input  logic [1:0]           store_index,
  output logic                 store_ok,
  output logic [SUM_W-1:0]     store_sum,

  input  logic                 record_done,
  input  logic                 record_drop,

  output logic                 slot_clear,
  output logic [ADDR_W-1:0]    slot_clear_addr,

  output logic [STATUS_W-1:0]  record_count,
  output logic [STATUS_W-1:0]  drop_count
);

  localparam int OFFSET_W = 5;
  localparam logic [OFFSET_W-1:0] LAST_OFFSET = OFFSET_W'(SLOT_CYCLES - 1);
  localparam logic [OFFSET_W-1:0] TRACK_LAST_OFFSET = OFFSET_W'(TRACK_BEATS - 1);
  localparam logic [OFFSET_W-1:0] JET_START_LIMIT = OFFSET_W'(JET_START_LAST);
  localparam logic [OFFSET_W-1:0] SLOT_CLEAR_OFFSET = OFFSET_W'(JET_START_LAST + 1);
  localparam logic [OFFSET_W-1:0] JET_SPACING = OFFSET_W'(SLOT_CYCLES);

  // boundary registers
  logic trk_valid_q;
  logic trk_sof_q;
  logic jet_valid_q;
  logic jet_sof_q;
  logic vtx_valid_q;
  logic [Z0_W-1:0] vtx_z0_q;
  logic vtx_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      trk_valid_q <= 1'b0;
      jet_valid_q <= 1'b0;
      vtx_valid_q <= 1'b0;
    end else begin
      trk_valid_q <= trk_valid;
      jet_valid_q <= jet_valid;
      vtx_valid_q <= vtx_valid;
    end
  end

  always_ff @(posedge clk) begin
    trk_sof_q <= trk_sof;
    jet_sof_q <= jet_sof;
  end

  // The vertex word register loads only with vtx_valid, so it always holds the
  // latest vertex and doubles as the data half of the pending register.
  kt_clock_gate u_vtx_gate (
    .clk        (clk),
    .enable     (vtx_valid),
    .test_enable(test_en),
    .gated_clk  (vtx_clk)
  );

  always_ff @(posedge vtx_clk) begin
    vtx_z0_q <= vtx_z0;
  end

  // slot grid
  logic anchored_q;
  logic [OFFSET_W-1:0] offset_q;
  logic [BX_W-1:0] bx_q;
  logic offset_zero_q;
  logic on_grid;
  logic slot_start;
  logic slot_end;

  // Offset 0 is also kept decoded in its own flop, because it selects the jet
  // threshold in front of the count in the jet capture.
  assign on_grid = anchored_q | (trk_valid_q & trk_sof_q);
  assign slot_start = on_grid & offset_zero_q;
  assign slot_end = offset_q == LAST_OFFSET;

  // Offset and BX stay at zero until the grid is anchored, so the anchoring
  // beat sees offset 0 of BX 0 without a separate path.
  always_ff @(posedge clk) begin
    if (rst) begin
      anchored_q <= 1'b0;
      offset_q <= '0;
      offset_zero_q <= 1'b1;
      bx_q <= '0;
    end else if (on_grid) begin
      anchored_q <= 1'b1;
      offset_q <= slot_end ? '0 : offset_q + 1'b1;
      offset_zero_q <= slot_end;
      bx_q <= slot_end ? bx_q + 1'b1 : bx_q;
    end
  end

  // pending vertex
  logic vertex_pending_q;
  logic vertex_present;

  assign vertex_present = vtx_valid_q | vertex_pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      vertex_pending_q <= 1'b0;
    end else if (slot_start) begin
      vertex_pending_q <= 1'b0;
    end else if (vtx_valid_q) begin
      vertex_pending_q <= 1'b1;
    end
  end

  // track frame
  logic track_start;
  logic track_active_q;
  logic track_intact;
  logic track_seen_q;
  logic track_off_grid;

  assign track_start = slot_start & trk_valid_q & trk_sof_q;
  assign track_off_grid = trk_valid_q & trk_sof_q & ~offset_zero_q;
  assign track_intact = track_active_q & trk_valid_q & ~trk_sof_q;

  assign trk_first = track_start;
  assign trk_beat_en = track_start | track_intact;
  assign trk_last = track_intact & (offset_q == TRACK_LAST_OFFSET);
  assign trk_tag = bx_q[1:0];
  assign trk_vertex = vtx_z0_q;
  assign trk_cfg = cfg;

  always_ff @(posedge clk) begin
    if (rst) begin
      track_active_q <= 1'b0;
      track_seen_q <= 1'b0;
    end else begin
      track_active_q <= track_start | (track_intact & ~trk_last);
      if (slot_start) begin
        track_seen_q <= track_start;
      end
    end
  end

  // jet frame
  logic [OFFSET_W-1:0] jet_spacing_q;
  logic jet_sof_beat;
  logic jet_accept;
  logic jet_reject;
  logic jet_active_q;
  logic [1:0] jet_beat_q;
  logic jet_intact;
  logic jet_break;
  logic jet_buffer_q;
  logic jet_seen_q;

  assign jet_sof_beat = on_grid & jet_valid_q & jet_sof_q;
  assign jet_accept = jet_sof_beat & (offset_q <= JET_START_LIMIT) & (jet_spacing_q == JET_SPACING);
  assign jet_reject = jet_sof_beat & ~jet_accept;
  assign jet_intact = jet_active_q & jet_valid_q & ~jet_sof_q;
  assign jet_break = jet_active_q & ~jet_intact;

  assign jet_beat_en = jet_accept | jet_intact;
  assign jet_beat = jet_beat_q;
  assign jet_last = jet_intact & (jet_beat_q == 2'(JET_BEATS - 1));

  // The buffer bit toggles when a frame ends rather than when the next one is
  // accepted. Between frames it already names the next buffer, so the tag comes
  // straight from flops and never waits for the accept decision.
  assign jet_tag = {jet_buffer_q, bx_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      jet_spacing_q <= JET_SPACING;
      jet_active_q <= 1'b0;
      jet_beat_q <= '0;
      jet_buffer_q <= 1'b0;
      jet_seen_q <= 1'b0;
    end else begin
      if (jet_accept) begin
        jet_spacing_q <= OFFSET_W'(1);
      end else if (jet_spacing_q != JET_SPACING) begin
        jet_spacing_q <= jet_spacing_q + 1'b1;
      end

      jet_active_q <= jet_accept | (jet_intact & ~jet_last);
      jet_beat_q <= (jet_beat_en & ~jet_last) ? jet_beat_q + 1'b1 : 2'd0;

      if (jet_last | jet_break) begin
        jet_buffer_q <= ~jet_buffer_q;
      end

      if (slot_start) begin
        jet_seen_q <= jet_accept;
      end else if (jet_accept) begin
        jet_seen_q <= 1'b1;
      end
    end
  end

  // jet threshold of the current slot
  logic [PT_W-1:0] threshold_q;
  logic threshold_clk;

  kt_clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     (slot_start),
    .test_enable(test_en),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold_q <= cfg.jet_threshold;
  end

  assign jet_threshold = offset_zero_q ? cfg.jet_threshold : threshold_q;

  // event store
  logic [3:0] context_ok_q;
  logic [3:0] sum_done_q;
  logic [SUM_W-1:0] entry_sum [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      context_ok_q <= '0;
      sum_done_q <= '0;
    end else begin
      if (sum_valid) begin
        sum_done_q[sum_tag] <= 1'b1;
      end
      if (slot_start) begin
        context_ok_q[bx_q[1:0]] <= vertex_present & cfg_valid;
        sum_done_q[bx_q[1:0]] <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_sum_entry
    logic sum_clk;
    logic [SUM_W-1:0] sum_q;

    kt_clock_gate u_sum_gate (
      .clk        (clk),
      .enable     (sum_valid & (sum_tag == 2'(entry))),
      .test_enable(test_en),
      .gated_clk  (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= sum;
    end

    assign entry_sum[entry] = sum_q;
  end

  // A sum only arrives for an intact frame, so a written sum also stands for the
  // complete track frame.
  assign store_ok = context_ok_q[store_index] & sum_done_q[store_index];
  assign store_sum = entry_sum[store_index];

  // slot clear
  logic slot_clear_point;

  assign slot_clear_point = offset_q == SLOT_CLEAR_OFFSET;

  // A broken jet frame also clears its slot, because its event will never reach
  // record assembly. Both causes belong to the current slot.
  assign slot_clear = (slot_clear_point & ~jet_seen_q) | jet_break;
  assign slot_clear_addr = bx_q[ADDR_W-1:0];

  // status counters
  logic [2:0] drop_events_q;
  logic track_without_jet;

  assign track_without_jet = slot_clear_point & track_seen_q & ~jet_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_events_q <= '0;
      drop_count <= '0;
      record_count <= '0;
    end else begin
      drop_events_q <= 3'(track_off_grid) + 3'(jet_reject) + 3'(jet_break)
                       + 3'(track_without_jet) + 3'(record_drop);
      drop_count <= drop_count + STATUS_W'(drop_events_q);
      record_count <= record_count + STATUS_W'(record_done);
    end
  end

endmodule
