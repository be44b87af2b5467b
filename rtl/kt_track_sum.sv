// Track gate and scalar sum of one track frame, eight tracks per beat.
// The gate works on the beat in the boundary register. At the first beat it takes the
// vertex and configuration straight from the event control, and later beats use the
// copies made at the first. Gated and clipped pt values go through a carry-save tree
// into a 22-bit accumulator, and the sum is saturated to 18 bits after the last beat.
module kt_track_sum
  import kt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic [255:0]            trk_data,
  input  logic                    beat_en,
  input  logic                    first,
  input  logic                    last,
  input  logic [1:0]              tag_in,
  input  logic signed [Z0_W-1:0]  vertex,
  input  config_t                 cfg,
  output logic                    sum_valid,
  output logic [1:0]              sum_tag,
  output logic [SUM_W-1:0]        sum
);

  localparam int N = TRACKS_PER_BEAT;
  localparam int TREE_W = PT_W + 3;
  localparam int WINDOW_W = Z0_W + 2;

  // Bit range that a final row of the tree can set. It follows the same arrangement
  // of compressors as the tree below, with every input row on bits 0 to PT_W - 1,
  // so that bits that are always zero get no register.
  function automatic int tree_bound(input int final_row, input bit top);
    int low [N];
    int high [N];
    int next_low [N];
    int next_high [N];
    int count;
    int groups;
    for (int row = 0; row < N; row++) begin
      low[row] = 0;
      high[row] = PT_W - 1;
    end
    count = N;
    while (count > 2) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        next_low[2*group] = smallest(low[3*group], low[3*group+1], low[3*group+2]);
        next_high[2*group] = largest(high[3*group], high[3*group+1], high[3*group+2]);
        next_low[2*group+1] = middle(low[3*group], low[3*group+1], low[3*group+2]) + 1;
        next_high[2*group+1] = middle(high[3*group], high[3*group+1], high[3*group+2]) + 1;
      end
      for (int row = 3 * groups; row < count; row++) begin
        next_low[row - groups] = low[row];
        next_high[row - groups] = high[row];
      end
      low = next_low;
      high = next_high;
      count = 2 * groups + count % 3;
    end
    return top ? high[final_row] : low[final_row];
  endfunction

  localparam int TREE_LEVELS = levels_for(N);
  localparam int TREE_SUM_LSB = tree_bound(0, 1'b0);
  localparam int TREE_SUM_MSB = tree_bound(0, 1'b1);
  localparam int TREE_CARRY_LSB = tree_bound(1, 1'b0);
  localparam int TREE_CARRY_MSB = tree_bound(1, 1'b1);

  // boundary register, bit 31 of each track is ignored
  logic [TRACK_W-2:0] track_q [N];

  always_ff @(posedge clk) begin
    for (int t = 0; t < N; t++) begin
      track_q[t] <= trk_data[TRACK_W*t +: TRACK_W-1];
    end
  end

  // stage valids and frame flags
  logic [3:1] valid_q;
  logic [2:1] first_q;
  logic [3:1] last_q;
  logic       sum_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
      sum_valid_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[2:1], beat_en};
      first_q <= {first_q[1], beat_en & first};
      last_q <= {last_q[2:1], beat_en & last};
      sum_valid_q <= valid_q[3] & last_q[3];
    end
  end

  // stage clocks
  logic event_clk;
  logic select_clk;
  logic tree_clk;
  logic accumulate_clk;
  logic result_clk;

  kt_clock_gate u_event_gate      (.clk(clk), .enable(beat_en & first),        .test_enable(test_en), .gated_clk(event_clk));
  kt_clock_gate u_select_gate     (.clk(clk), .enable(beat_en),                .test_enable(test_en), .gated_clk(select_clk));
  kt_clock_gate u_tree_gate       (.clk(clk), .enable(valid_q[1]),             .test_enable(test_en), .gated_clk(tree_clk));
  kt_clock_gate u_accumulate_gate (.clk(clk), .enable(valid_q[2]),             .test_enable(test_en), .gated_clk(accumulate_clk));
  kt_clock_gate u_result_gate     (.clk(clk), .enable(valid_q[3] & last_q[3]), .test_enable(test_en), .gated_clk(result_clk));

  // event vertex, configuration and tag
  logic signed [Z0_W-1:0] vertex_q;
  logic [Z0_W-1:0]        z0_window_q;
  logic [QUALITY_W-1:0]   quality_min_q;
  logic [PT_W-1:0]        pt_min_q;
  logic [PT_W-1:0]        pt_clip_q;
  logic [1:0]             tag_q;

  always_ff @(posedge event_clk) begin
    vertex_q <= vertex;
    z0_window_q <= cfg.z0_window;
    quality_min_q <= cfg.quality_min;
    pt_min_q <= cfg.pt_min;
    pt_clip_q <= cfg.pt_clip;
    tag_q <= tag_in;
  end

  // the first beat takes them straight from the event control
  logic signed [Z0_W-1:0] event_vertex;
  logic [Z0_W-1:0]        event_z0_window;
  logic [QUALITY_W-1:0]   event_quality_min;
  logic [PT_W-1:0]        event_pt_min;
  logic [PT_W-1:0]        event_pt_clip;
  logic [1:0]             event_tag;

  always_comb begin
    if (first) begin
      event_vertex = vertex;
      event_z0_window = cfg.z0_window;
      event_quality_min = cfg.quality_min;
      event_pt_min = cfg.pt_min;
      event_pt_clip = cfg.pt_clip;
      event_tag = tag_in;
    end else begin
      event_vertex = vertex_q;
      event_z0_window = z0_window_q;
      event_quality_min = quality_min_q;
      event_pt_min = pt_min_q;
      event_pt_clip = pt_clip_q;
      event_tag = tag_q;
    end
  end

  // stage 1: gate and clip
  // The window test abs(z0 - z) <= window is split into two sign tests on
  // three-operand sums, window - z0 + z >= 0 and window + z0 - z >= 0.
  logic [PT_W-1:0]            pt [N];
  logic signed [Z0_W-1:0]     z0 [N];
  logic [QUALITY_W-1:0]       quality [N];
  logic signed [WINDOW_W-1:0] window;
  logic signed [WINDOW_W-1:0] window_below [N];
  logic signed [WINDOW_W-1:0] window_above [N];
  logic [PT_W-1:0]            gated_pt [N];

  always_comb begin
    window = WINDOW_W'(event_z0_window);
    for (int t = 0; t < N; t++) begin
      pt[t] = track_q[t][TRK_PT_LSB +: PT_W];
      z0[t] = track_q[t][TRK_Z0_LSB +: Z0_W];
      quality[t] = track_q[t][TRK_QUALITY_LSB +: QUALITY_W];
      window_below[t] = window - WINDOW_W'(z0[t]) + WINDOW_W'(event_vertex);
      window_above[t] = window + WINDOW_W'(z0[t]) - WINDOW_W'(event_vertex);
      if (track_q[t][TRK_VALID_BIT]
          && !window_below[t][WINDOW_W-1]
          && !window_above[t][WINDOW_W-1]
          && quality[t] >= event_quality_min
          && pt[t] >= event_pt_min) begin
        gated_pt[t] = pt[t] < event_pt_clip ? pt[t] : event_pt_clip;
      end else begin
        gated_pt[t] = '0;
      end
    end
  end

  logic [PT_W-1:0] gated_pt_q [N];
  logic [1:0]      tag1_q;

  always_ff @(posedge select_clk) begin
    gated_pt_q <= gated_pt;
    tag1_q <= event_tag;
  end

  // stage 2: carry-save tree, eight values to two
  logic [N-1:0][TREE_W-1:0] tree_rows [TREE_LEVELS+1];

  always_comb begin
    tree_rows = '{default: '0};

    for (int t = 0; t < N; t++) begin
      tree_rows[0][t] = TREE_W'(gated_pt_q[t]);
    end

    for (int level = 0; level < TREE_LEVELS; level++) begin
      for (int group = 0; group < rows_at(N, level) / 3; group++) begin
        tree_rows[level+1][2*group] = tree_rows[level][3*group]
                                    ^ tree_rows[level][3*group+1]
                                    ^ tree_rows[level][3*group+2];
        tree_rows[level+1][2*group+1] = ((tree_rows[level][3*group] & tree_rows[level][3*group+1])
                                      | (tree_rows[level][3*group] & tree_rows[level][3*group+2])
                                      | (tree_rows[level][3*group+1] & tree_rows[level][3*group+2])) << 1;
      end
      for (int row = 3 * (rows_at(N, level) / 3); row < rows_at(N, level); row++) begin
        tree_rows[level+1][row - rows_at(N, level) / 3] = tree_rows[level][row];
      end
    end
  end

  logic [TREE_SUM_MSB:TREE_SUM_LSB]     tree_sum_q;
  logic [TREE_CARRY_MSB:TREE_CARRY_LSB] tree_carry_q;
  logic [1:0]                           tag2_q;

  always_ff @(posedge tree_clk) begin
    tree_sum_q <= tree_rows[TREE_LEVELS][0][TREE_SUM_MSB:TREE_SUM_LSB];
    tree_carry_q <= tree_rows[TREE_LEVELS][1][TREE_CARRY_MSB:TREE_CARRY_LSB];
    tag2_q <= tag1_q;
  end

  // stage 3: accumulator, cleared by the first beat
  logic [ACC_W-1:0] acc_q;
  logic [ACC_W-1:0] acc_base;
  logic [ACC_W-1:0] tree_sum;
  logic [ACC_W-1:0] tree_carry;
  logic [ACC_W-1:0] acc_sum;
  logic [ACC_W-1:0] acc_carry;

  always_comb begin
    acc_base = first_q[2] ? '0 : acc_q;
    tree_sum = '0;
    tree_carry = '0;
    tree_sum[TREE_SUM_MSB:TREE_SUM_LSB] = tree_sum_q;
    tree_carry[TREE_CARRY_MSB:TREE_CARRY_LSB] = tree_carry_q;
    acc_sum = acc_base ^ tree_sum ^ tree_carry;
    acc_carry = ((acc_base & tree_sum) | (acc_base & tree_carry) | (tree_sum & tree_carry)) << 1;
  end

  logic [1:0] tag3_q;

  always_ff @(posedge accumulate_clk) begin
    acc_q <= acc_sum + acc_carry;
    tag3_q <= tag2_q;
  end

  // stage 4: saturation
  logic [SUM_W-1:0] sum_q;
  logic [1:0]       sum_tag_q;

  always_ff @(posedge result_clk) begin
    sum_q <= |acc_q[ACC_W-1:SUM_W] ? '1 : acc_q[SUM_W-1:0];
    sum_tag_q <= tag3_q;
  end

  assign sum_valid = sum_valid_q;
  assign sum_tag = sum_tag_q;
  assign sum = sum_q;

endmodule
