// One pair mass per cycle, m2 = min((pt_a * pt_b * (cosh deta - cos dphi)) >> 14, 2^24 - 1).
// Each of the two products is split into a carry-save tree and a final add in separate
// stages, because no stage can hold a whole multiplier at 1 GHz. Saturation is decided
// from the upper bits and the carry out of the lower add, without a full 45-bit add.
module kt_mass_lane
  import kt_pkg::*;
  import kt_tables_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              in_valid,
  input  logic [PAIR_W-1:0] in_pair,
  input  logic              in_buffer,
  input  logic [JET_W-1:0]  jet_a,
  input  logic [JET_W-1:0]  jet_b,
  output logic              out_valid,
  output logic [PAIR_W-1:0] out_pair,
  output logic              out_buffer,
  output logic [M2_W-1:0]   out_m2
);

  localparam int PRODUCT_W = PTPROD_W + COSH_W;
  localparam int SATURATE_LSB = M2_SHIFT + M2_W;

  // Bit range that a final row of a tree can set. It follows the same arrangement
  // of compressors as the trees below, with input row r on bits r to r + row_w - 1,
  // so that bits that are always zero get no register.
  function automatic int tree_bound(input int rows, input int row_w, input int tree_w,
                                    input int final_row, input bit top);
    int low [32];
    int high [32];
    int next_low [32];
    int next_high [32];
    int count;
    int groups;
    for (int row = 0; row < rows; row++) begin
      low[row] = row;
      high[row] = row + row_w - 1;
    end
    count = rows;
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
    if (top) begin
      return high[final_row] < tree_w ? high[final_row] : tree_w - 1;
    end
    return low[final_row];
  endfunction

  localparam int PTPROD_LEVELS = levels_for(PT_W);
  localparam int PTPROD_SUM_LSB = tree_bound(PT_W, PT_W, PTPROD_W, 0, 1'b0);
  localparam int PTPROD_SUM_MSB = tree_bound(PT_W, PT_W, PTPROD_W, 0, 1'b1);
  localparam int PTPROD_CARRY_LSB = tree_bound(PT_W, PT_W, PTPROD_W, 1, 1'b0);
  localparam int PTPROD_CARRY_MSB = tree_bound(PT_W, PT_W, PTPROD_W, 1, 1'b1);

  // Sum bits below the carry row's lowest bit can't carry into m2, so they are
  // dropped with it.
  localparam int PRODUCT_LEVELS = levels_for(COSH_W);
  localparam int PRODUCT_LSB = tree_bound(COSH_W, PTPROD_W, PRODUCT_W, 1, 1'b0);
  localparam int PRODUCT_SUM_MSB = tree_bound(COSH_W, PTPROD_W, PRODUCT_W, 0, 1'b1);
  localparam int PRODUCT_CARRY_MSB = tree_bound(COSH_W, PTPROD_W, PRODUCT_W, 1, 1'b1);

  // stage valids
  logic [5:1] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], in_valid};
    end
  end

  // stage clocks
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;

  kt_clock_gate u_stage1_gate (.clk(clk), .enable(in_valid),   .test_enable(test_en), .gated_clk(stage1_clk));
  kt_clock_gate u_stage2_gate (.clk(clk), .enable(valid_q[1]), .test_enable(test_en), .gated_clk(stage2_clk));
  kt_clock_gate u_stage3_gate (.clk(clk), .enable(valid_q[2]), .test_enable(test_en), .gated_clk(stage3_clk));
  kt_clock_gate u_stage4_gate (.clk(clk), .enable(valid_q[3]), .test_enable(test_en), .gated_clk(stage4_clk));
  kt_clock_gate u_stage5_gate (.clk(clk), .enable(valid_q[4]), .test_enable(test_en), .gated_clk(stage5_clk));

  // stage 1: eta difference
  logic signed [ETA_W-1:0] eta_a;
  logic signed [ETA_W-1:0] eta_b;
  logic signed [ETA_W:0]   eta_diff;
  logic signed [ETA_W:0]   eta_diff_negated;
  logic [DETA_W-1:0]       deta;

  always_comb begin
    eta_a = jet_a[JET_ETA_LSB +: ETA_W];
    eta_b = jet_b[JET_ETA_LSB +: ETA_W];
    eta_diff = eta_a - eta_b;
    eta_diff_negated = eta_b - eta_a;
    deta = eta_diff[ETA_W] ? eta_diff_negated[DETA_W-1:0] : eta_diff[DETA_W-1:0];
  end

  // stage 1: phi difference wrapped to 0..720
  // Every candidate is formed straight from the two phi words and the region is
  // picked afterwards, because abs, wrap and fold in series do not fit in a cycle.
  localparam int PHI_SUM_W = PHI_W + 3;
  localparam logic signed [PHI_SUM_W-1:0] TURN = PHI_SUM_W'(PHI_TURN);
  localparam logic signed [PHI_SUM_W-1:0] HALF_TURN = PHI_SUM_W'(PHI_HALF_TURN);

  logic signed [PHI_SUM_W-1:0] phi_a;
  logic signed [PHI_SUM_W-1:0] phi_b;
  logic signed [PHI_SUM_W-1:0] phi_up;
  logic signed [PHI_SUM_W-1:0] phi_down;
  logic signed [PHI_SUM_W-1:0] fold_up;
  logic signed [PHI_SUM_W-1:0] fold_down;
  logic signed [PHI_SUM_W-1:0] turn_up;
  logic signed [PHI_SUM_W-1:0] turn_down;
  logic signed [PHI_SUM_W-1:0] half_up;
  logic signed [PHI_SUM_W-1:0] half_down;
  logic [DPHI_W-1:0]           dphi;

  always_comb begin
    phi_a = PHI_SUM_W'(signed'(jet_a[JET_PHI_LSB +: PHI_W]));
    phi_b = PHI_SUM_W'(signed'(jet_b[JET_PHI_LSB +: PHI_W]));

    phi_up = phi_a - phi_b;
    phi_down = phi_b - phi_a;
    fold_up = TURN - phi_a + phi_b;
    fold_down = TURN + phi_a - phi_b;
    turn_up = phi_a - phi_b - TURN;
    turn_down = phi_b - phi_a - TURN;
    half_up = HALF_TURN - phi_a + phi_b;
    half_down = HALF_TURN + phi_a - phi_b;

    if (!turn_up[PHI_SUM_W-1]) begin
      dphi = turn_up[DPHI_W-1:0];
    end else if (!turn_down[PHI_SUM_W-1]) begin
      dphi = turn_down[DPHI_W-1:0];
    end else if (half_up[PHI_SUM_W-1]) begin
      dphi = fold_up[DPHI_W-1:0];
    end else if (half_down[PHI_SUM_W-1]) begin
      dphi = fold_down[DPHI_W-1:0];
    end else if (phi_up[PHI_SUM_W-1]) begin
      dphi = phi_down[DPHI_W-1:0];
    end else begin
      dphi = phi_up[DPHI_W-1:0];
    end
  end

  // stage 1 registers
  logic [PT_W-1:0]          operand_pt_a_q;
  logic [PT_W-1:0]          operand_pt_b_q;
  logic [TABLE_INDEX_W-1:0] deta_index_q;
  logic [TABLE_INDEX_W-1:0] dphi_index_q;
  logic [PAIR_W-1:0]        pair1_q;
  logic                     buffer1_q;

  always_ff @(posedge stage1_clk) begin
    operand_pt_a_q <= jet_a[JET_PT_LSB +: PT_W];
    operand_pt_b_q <= jet_b[JET_PT_LSB +: PT_W];
    deta_index_q <= deta[DETA_W-1 -: TABLE_INDEX_W];
    dphi_index_q <= dphi[DPHI_W-1 -: TABLE_INDEX_W];
    pair1_q <= in_pair;
    buffer1_q <= in_buffer;
  end

  // stage 2: 14x14 carry-save tree
  logic [PT_W-1:0][PTPROD_W-1:0] ptprod_rows [PTPROD_LEVELS+1];

  always_comb begin
    ptprod_rows = '{default: '0};

    for (int row = 0; row < PT_W; row++) begin
      ptprod_rows[0][row] = operand_pt_b_q[row] ? PTPROD_W'(operand_pt_a_q) << row : '0;
    end

    for (int level = 0; level < PTPROD_LEVELS; level++) begin
      for (int group = 0; group < rows_at(PT_W, level) / 3; group++) begin
        ptprod_rows[level+1][2*group] = ptprod_rows[level][3*group]
                                      ^ ptprod_rows[level][3*group+1]
                                      ^ ptprod_rows[level][3*group+2];
        ptprod_rows[level+1][2*group+1] = ((ptprod_rows[level][3*group] & ptprod_rows[level][3*group+1])
                                        | (ptprod_rows[level][3*group] & ptprod_rows[level][3*group+2])
                                        | (ptprod_rows[level][3*group+1] & ptprod_rows[level][3*group+2])) << 1;
      end
      for (int row = 3 * (rows_at(PT_W, level) / 3); row < rows_at(PT_W, level); row++) begin
        ptprod_rows[level+1][row - rows_at(PT_W, level) / 3] = ptprod_rows[level][row];
      end
    end
  end

  // stage 2 registers
  logic [PTPROD_SUM_MSB:PTPROD_SUM_LSB]     ptprod_sum_q;
  logic [PTPROD_CARRY_MSB:PTPROD_CARRY_LSB] ptprod_carry_q;
  logic [COSH_W-1:0]                        cosh_q;
  logic signed [COS_W-1:0]                  cos_q;
  logic [PAIR_W-1:0]                        pair2_q;
  logic                                     buffer2_q;

  always_ff @(posedge stage2_clk) begin
    ptprod_sum_q <= ptprod_rows[PTPROD_LEVELS][0][PTPROD_SUM_MSB:PTPROD_SUM_LSB];
    ptprod_carry_q <= ptprod_rows[PTPROD_LEVELS][1][PTPROD_CARRY_MSB:PTPROD_CARRY_LSB];
    cosh_q <= COSH_TABLE[deta_index_q];
    cos_q <= COS_TABLE[dphi_index_q];
    pair2_q <= pair1_q;
    buffer2_q <= buffer1_q;
  end

  // stage 3: 14x14 final add
  logic [PTPROD_W-1:0] ptprod_sum;
  logic [PTPROD_W-1:0] ptprod_carry;

  always_comb begin
    ptprod_sum = '0;
    ptprod_carry = '0;
    ptprod_sum[PTPROD_SUM_MSB:PTPROD_SUM_LSB] = ptprod_sum_q;
    ptprod_carry[PTPROD_CARRY_MSB:PTPROD_CARRY_LSB] = ptprod_carry_q;
  end

  // stage 3 registers
  // The difference is taken modulo 2^17, which is exact because cosh >= cos.
  logic [PTPROD_W-1:0] ptprod_q;
  logic [COSH_W-1:0]   cosh_minus_cos_q;
  logic [PAIR_W-1:0]   pair3_q;
  logic                buffer3_q;

  always_ff @(posedge stage3_clk) begin
    ptprod_q <= ptprod_sum + ptprod_carry;
    cosh_minus_cos_q <= cosh_q - COSH_W'(cos_q);
    pair3_q <= pair2_q;
    buffer3_q <= buffer2_q;
  end

  // stage 4: 28x17 carry-save tree
  logic [COSH_W-1:0][PRODUCT_W-1:0] product_rows [PRODUCT_LEVELS+1];

  always_comb begin
    product_rows = '{default: '0};

    for (int row = 0; row < COSH_W; row++) begin
      product_rows[0][row] = cosh_minus_cos_q[row] ? PRODUCT_W'(ptprod_q) << row : '0;
    end

    for (int level = 0; level < PRODUCT_LEVELS; level++) begin
      for (int group = 0; group < rows_at(COSH_W, level) / 3; group++) begin
        product_rows[level+1][2*group] = product_rows[level][3*group]
                                       ^ product_rows[level][3*group+1]
                                       ^ product_rows[level][3*group+2];
        product_rows[level+1][2*group+1] = ((product_rows[level][3*group] & product_rows[level][3*group+1])
                                         | (product_rows[level][3*group] & product_rows[level][3*group+2])
                                         | (product_rows[level][3*group+1] & product_rows[level][3*group+2])) << 1;
      end
      for (int row = 3 * (rows_at(COSH_W, level) / 3); row < rows_at(COSH_W, level); row++) begin
        product_rows[level+1][row - rows_at(COSH_W, level) / 3] = product_rows[level][row];
      end
    end
  end

  // stage 4 registers
  logic [PRODUCT_SUM_MSB:PRODUCT_LSB]   product_sum_q;
  logic [PRODUCT_CARRY_MSB:PRODUCT_LSB] product_carry_q;
  logic [PAIR_W-1:0]                    pair4_q;
  logic                                 buffer4_q;

  always_ff @(posedge stage4_clk) begin
    product_sum_q <= product_rows[PRODUCT_LEVELS][0][PRODUCT_SUM_MSB:PRODUCT_LSB];
    product_carry_q <= product_rows[PRODUCT_LEVELS][1][PRODUCT_CARRY_MSB:PRODUCT_LSB];
    pair4_q <= pair3_q;
    buffer4_q <= buffer3_q;
  end

  // stage 5: final add, shift and saturation
  // Only the bits below the saturation point are added. The full product is below
  // 2^45, so it overflows 24 bits exactly when either upper part is nonzero or the
  // lower add carries out.
  logic [PRODUCT_W-1:0]  product_sum;
  logic [PRODUCT_W-1:0]  product_carry;
  logic [SATURATE_LSB:0] product_low;
  logic                  saturate;
  logic [M2_W-1:0]       m2;

  always_comb begin
    product_sum = '0;
    product_carry = '0;
    product_sum[PRODUCT_SUM_MSB:PRODUCT_LSB] = product_sum_q;
    product_carry[PRODUCT_CARRY_MSB:PRODUCT_LSB] = product_carry_q;
    product_low = product_sum[SATURATE_LSB-1:0] + (SATURATE_LSB + 1)'(product_carry[SATURATE_LSB-1:0]);
    saturate = product_low[SATURATE_LSB]
             | (|product_sum[PRODUCT_W-1:SATURATE_LSB])
             | (|product_carry[PRODUCT_W-1:SATURATE_LSB]);
    m2 = saturate ? '1 : product_low[SATURATE_LSB-1:M2_SHIFT];
  end

  // stage 5 registers
  logic [M2_W-1:0]   m2_q;
  logic [PAIR_W-1:0] pair5_q;
  logic              buffer5_q;

  always_ff @(posedge stage5_clk) begin
    m2_q <= m2;
    pair5_q <= pair4_q;
    buffer5_q <= buffer4_q;
  end

  assign out_valid = valid_q[5];
  assign out_pair = pair5_q;
  assign out_buffer = buffer5_q;
  assign out_m2 = m2_q;

endmodule
