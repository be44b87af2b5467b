// Score of one pairing, floor(1024 |a - b| / (a + b)), by pipelined restoring division.
// The first stage forms the sum and the absolute difference. Each of the next eleven
// stages compares the partial remainder with the sum, sets one quotient bit (1024
// first) and keeps the reduced remainder, so the score leaves 12 cycles after in_valid.
// Every stage has its own clock gate, opened by the valid bit of the data it loads.
module kt_score_divider
  import kt_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               in_valid,
  input  logic [M2_W-1:0]    in_mass_a,
  input  logic [M2_W-1:0]    in_mass_b,
  output logic               out_valid,
  output logic [SCORE_W-1:0] out_score
);

  localparam int DIVISOR_W = M2_W + 1;
  localparam int STAGES = SCORE_W + 1;

  // stage valid bits
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[STAGES-1];

  // stage outputs, widened to a common size
  logic [DIVISOR_W-1:0] divisor_at [SCORE_W];
  logic [DIVISOR_W-1:0] remainder_at [SCORE_W];
  logic [SCORE_W-1:0] quotient_at [1:SCORE_W];

  // sum and absolute difference
  logic [DIVISOR_W-1:0] sum;
  logic [M2_W:0] a_minus_b;
  logic [M2_W-1:0] b_minus_a;
  logic both_zero;
  logic sum_clk;
  logic [DIVISOR_W-1:0] sum_divisor;
  logic [M2_W-1:0] difference;

  assign sum = DIVISOR_W'(in_mass_a) + DIVISOR_W'(in_mass_b);
  assign a_minus_b = {1'b0, in_mass_a} - {1'b0, in_mass_b};
  assign b_minus_a = in_mass_b - in_mass_a;
  assign both_zero = (in_mass_a == '0) && (in_mass_b == '0);

  kt_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(test_en),
    .gated_clk  (sum_clk)
  );

  // A zero sum is replaced by a divisor of 1. The difference is then 0 as well, so the
  // score comes out 0 as required instead of all ones.
  always_ff @(posedge sum_clk) begin
    sum_divisor <= {sum[DIVISOR_W-1:1], sum[0] | both_zero};
    difference <= a_minus_b[M2_W] ? b_minus_a : a_minus_b[M2_W-1:0];
  end

  assign divisor_at[0] = sum_divisor;
  assign remainder_at[0] = DIVISOR_W'(difference);

  // quotient bits, most significant first
  for (genvar k = 1; k <= SCORE_W; k++) begin : g_bit
    logic stage_clk;
    logic [k-1:0] quotient;

    kt_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_valid[k-1]),
      .test_enable(test_en),
      .gated_clk  (stage_clk)
    );

    if (k == 1) begin : g_top_bit
      logic quotient_bit;
      logic [M2_W-1:0] remainder;
      logic [DIVISOR_W-1:0] divisor;

      // The difference never exceeds the sum, so bit 10 is set only when the two are
      // equal, and then no remainder is left. An equality test does instead of a subtract.
      assign quotient_bit = (remainder_at[0] == divisor_at[0]);

      always_ff @(posedge stage_clk) begin
        quotient <= quotient_bit;
        remainder <= quotient_bit ? '0 : difference;
        divisor <= divisor_at[0];
      end

      assign divisor_at[k] = divisor;
      assign remainder_at[k] = DIVISOR_W'(remainder);
    end else begin : g_lower_bit
      logic [DIVISOR_W:0] partial;
      logic [DIVISOR_W+1:0] trial;
      logic quotient_bit;

      assign partial = {remainder_at[k-1], 1'b0};
      assign trial = {1'b0, partial} - {2'b00, divisor_at[k-1]};
      assign quotient_bit = !trial[DIVISOR_W+1];

      always_ff @(posedge stage_clk) begin
        quotient <= {quotient_at[k-1][k-2:0], quotient_bit};
      end

      if (k < SCORE_W) begin : g_remainder
        logic [DIVISOR_W-1:0] remainder;
        logic [DIVISOR_W-1:0] divisor;

        always_ff @(posedge stage_clk) begin
          remainder <= quotient_bit ? trial[DIVISOR_W-1:0] : partial[DIVISOR_W-1:0];
          divisor <= divisor_at[k-1];
        end

        assign divisor_at[k] = divisor;
        assign remainder_at[k] = remainder;
      end
    end

    assign quotient_at[k] = SCORE_W'(quotient);
  end

  assign out_score = quotient_at[SCORE_W];

endmodule
