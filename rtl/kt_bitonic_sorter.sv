// 16-input bitonic sorter for the jet keys, highest key first
//
// The network has ten compare-exchange layers, two ahead of each of the five
// register stages, and only the 18-bit keys move through it. The low four
// key bits must hold the inverted input index, so keys are distinct and the
// input index of each of the six highest keys comes back out of them.
module kt_bitonic_sorter
  import kt_pkg::JETS, kt_pkg::LEAD_JETS, kt_pkg::KEY_W, kt_pkg::PT_W;
#(
  parameter int TAG_W = kt_pkg::TAG_W
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [KEY_W-1:0] in_keys [JETS],

  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [3:0]       out_index [LEAD_JETS]
);

  localparam int STAGES = 5;
  localparam int INDEX_W = KEY_W - PT_W;

  // Layer l compares positions a distance apart, inside blocks that sort
  // alternately down and up, so the last layers merge into one descending run.
  function automatic int layer_block(input int layer);
    int n;
    n = 0;
    for (int block = 2; block <= JETS; block = block * 2) begin
      for (int distance = block / 2; distance >= 1; distance = distance / 2) begin
        if (n == layer) begin
          return block;
        end
        n++;
      end
    end
    return 0;
  endfunction

  function automatic int layer_distance(input int layer);
    int n;
    n = 0;
    for (int block = 2; block <= JETS; block = block * 2) begin
      for (int distance = block / 2; distance >= 1; distance = distance / 2) begin
        if (n == layer) begin
          return distance;
        end
        n++;
      end
    end
    return 0;
  endfunction

  typedef logic [JETS-1:0][KEY_W-1:0] key_set_t;

  function automatic key_set_t exchange_layer(input key_set_t keys, input int layer);
    key_set_t result;
    int block;
    int distance;
    logic descending;
    logic partner_larger;
    block = layer_block(layer);
    distance = layer_distance(layer);
    result = keys;
    for (int i = 0; i < JETS; i++) begin
      if ((i & distance) == 0) begin
        descending = (i & block) == 0;
        partner_larger = keys[i+distance] > keys[i];
        if (partner_larger == descending) begin
          result[i] = keys[i+distance];
          result[i+distance] = keys[i];
        end
      end
    end
    return result;
  endfunction

  // Stages 1 to 3 sort within groups of 4, 8 and 8 positions, so the upper
  // index bits of their keys are fixed by position and get no flop. Only
  // positions 0 to 7 reach the leading six after stage 4, and stage 5 keeps
  // just the index bits of the leading six.
  localparam int STAGE1_INDEX_W = 2;
  localparam int STAGE2_INDEX_W = 3;
  localparam int STAGE3_INDEX_W = 3;
  localparam int STAGE4_POSITIONS = JETS / 2;

  logic [STAGES-1:0] stage_valid_q;

  logic [PT_W+STAGE1_INDEX_W-1:0] stage1_key_q [JETS];
  logic [PT_W+STAGE2_INDEX_W-1:0] stage2_key_q [JETS];
  logic [PT_W+STAGE3_INDEX_W-1:0] stage3_key_q [JETS];
  logic [KEY_W-1:0]               stage4_key_q [STAGE4_POSITIONS];
  logic [INDEX_W-1:0]             stage5_key_q [LEAD_JETS];

  logic [TAG_W-1:0] stage1_tag_q;
  logic [TAG_W-1:0] stage2_tag_q;
  logic [TAG_W-1:0] stage3_tag_q;
  logic [TAG_W-1:0] stage4_tag_q;
  logic [TAG_W-1:0] stage5_tag_q;

  // network, two layers ahead of each stage register
  key_set_t network_in [STAGES-1];
  key_set_t network_out [STAGES];

  always_comb begin
    for (int i = 0; i < JETS; i++) begin
      network_in[0][i] = in_keys[i];
      network_in[1][i] = {stage1_key_q[i][PT_W+STAGE1_INDEX_W-1:STAGE1_INDEX_W],
                          (INDEX_W-STAGE1_INDEX_W)'((JETS - 1 - i) >> STAGE1_INDEX_W),
                          stage1_key_q[i][STAGE1_INDEX_W-1:0]};
      network_in[2][i] = {stage2_key_q[i][PT_W+STAGE2_INDEX_W-1:STAGE2_INDEX_W],
                          (INDEX_W-STAGE2_INDEX_W)'((JETS - 1 - i) >> STAGE2_INDEX_W),
                          stage2_key_q[i][STAGE2_INDEX_W-1:0]};
      network_in[3][i] = {stage3_key_q[i][PT_W+STAGE3_INDEX_W-1:STAGE3_INDEX_W],
                          (INDEX_W-STAGE3_INDEX_W)'((JETS - 1 - i) >> STAGE3_INDEX_W),
                          stage3_key_q[i][STAGE3_INDEX_W-1:0]};
    end
  end

  // The last two layers pair positions inside groups of four, so positions
  // 8 to 15, which stage 4 does not store, can be fed zeros.
  key_set_t stage4_keys;

  always_comb begin
    stage4_keys = '0;
    for (int i = 0; i < STAGE4_POSITIONS; i++) begin
      stage4_keys[i] = stage4_key_q[i];
    end
  end

  for (genvar s = 0; s < STAGES - 1; s++) begin : g_network
    assign network_out[s] = exchange_layer(exchange_layer(network_in[s], 2 * s), 2 * s + 1);
  end

  assign network_out[STAGES-1] = exchange_layer(exchange_layer(stage4_keys, 8), 9);

  // stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], in_valid};
    end
  end

  // stage registers, each group gated by the valid bit that loads it
  logic [STAGES-1:0] stage_clk;
  logic [STAGES-1:0] stage_load;

  assign stage_load = {stage_valid_q[STAGES-2:0], in_valid};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    kt_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[s]),
      .test_enable(test_en),
      .gated_clk  (stage_clk[s])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    for (int i = 0; i < JETS; i++) begin
      stage1_key_q[i] <= {network_out[0][i][KEY_W-1:INDEX_W], network_out[0][i][STAGE1_INDEX_W-1:0]};
    end
    stage1_tag_q <= in_tag;
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int i = 0; i < JETS; i++) begin
      stage2_key_q[i] <= {network_out[1][i][KEY_W-1:INDEX_W], network_out[1][i][STAGE2_INDEX_W-1:0]};
    end
    stage2_tag_q <= stage1_tag_q;
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int i = 0; i < JETS; i++) begin
      stage3_key_q[i] <= {network_out[2][i][KEY_W-1:INDEX_W], network_out[2][i][STAGE3_INDEX_W-1:0]};
    end
    stage3_tag_q <= stage2_tag_q;
  end

  always_ff @(posedge stage_clk[3]) begin
    for (int i = 0; i < STAGE4_POSITIONS; i++) begin
      stage4_key_q[i] <= network_out[3][i];
    end
    stage4_tag_q <= stage3_tag_q;
  end

  always_ff @(posedge stage_clk[4]) begin
    for (int i = 0; i < LEAD_JETS; i++) begin
      stage5_key_q[i] <= network_out[4][i][INDEX_W-1:0];
    end
    stage5_tag_q <= stage4_tag_q;
  end

  // leading indices
  assign out_valid = stage_valid_q[STAGES-1];
  assign out_tag = stage5_tag_q;

  always_comb begin
    for (int i = 0; i < LEAD_JETS; i++) begin
      out_index[i] = INDEX_W'(JETS - 1) - stage5_key_q[i];
    end
  end

endmodule
