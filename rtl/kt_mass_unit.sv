// Pair masses of the six leading jets, issued over LANES mass lanes into a double-buffered store.
// Step i of an event, in the cycle of start plus i, gives lane l the pair l + LANES * i.
// All lanes run in lock step, so the masses of one step are written together, and done
// follows the write of the last step.
module kt_mass_unit
  import kt_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              start,
  input  logic [TAG_W-1:0]  start_tag,
  input  logic [JET_W-1:0]  lead [2][LEAD_JETS],
  output logic              done,
  output logic [TAG_W-1:0]  done_tag,
  output logic [M2_W-1:0]   mass [2][PAIRS]
);

  localparam int STEPS = (PAIRS + LANES - 1) / LANES;
  localparam int LAST_PAIR_OF_LANE0 = LANES * (STEPS - 1);

  // issue steps, one-hot
  logic [STEPS-1:0] step;
  logic [STEPS-1:1] step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
    end else begin
      step_q <= step[STEPS-2:0];
    end
  end

  assign step = {step_q, start};

  // event tag
  logic             tag_clk;
  logic [TAG_W-1:0] tag_q;

  kt_clock_gate u_tag_gate (.clk(clk), .enable(start), .test_enable(test_en), .gated_clk(tag_clk));

  always_ff @(posedge tag_clk) begin
    tag_q <= start_tag;
  end

  // step and buffer selects
  // Step 0 takes the buffer from start_tag itself, because tag_q loads at the end of that cycle.
  logic [STEPS-1:0] select [2];
  logic             issue_buffer;

  always_comb begin
    select[0][0] = start & !start_tag[TAG_W-1];
    select[1][0] = start & start_tag[TAG_W-1];
    for (int i = 1; i < STEPS; i++) begin
      select[0][i] = step_q[i] & !tag_q[TAG_W-1];
      select[1][i] = step_q[i] & tag_q[TAG_W-1];
    end
    issue_buffer = start ? start_tag[TAG_W-1] : tag_q[TAG_W-1];
  end

  // lanes
  logic              lane_out_valid [LANES];
  logic [PAIR_W-1:0] lane_out_pair [LANES];
  logic              lane_out_buffer [LANES];
  logic [M2_W-1:0]   lane_out_m2 [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic              issue_valid;
    logic [PAIR_W-1:0] issue_pair;
    logic [JET_W-1:0]  issue_jet_a;
    logic [JET_W-1:0]  issue_jet_b;

    // issue mux, AND-OR over the one-hot selects
    always_comb begin
      issue_valid = 1'b0;
      issue_pair = '0;
      issue_jet_a = '0;
      issue_jet_b = '0;
      for (int i = 0; i < STEPS; i++) begin
        if (l + LANES * i < PAIRS) begin
          issue_valid = issue_valid | step[i];
          issue_pair = issue_pair | ({PAIR_W{step[i]}} & PAIR_W'(l + LANES * i));
          for (int b = 0; b < 2; b++) begin
            issue_jet_a = issue_jet_a | ({JET_W{select[b][i]}} & lead[b][pair_first(l + LANES * i)]);
            issue_jet_b = issue_jet_b | ({JET_W{select[b][i]}} & lead[b][pair_second(l + LANES * i)]);
          end
        end
      end
    end

    kt_mass_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .in_valid  (issue_valid),
      .in_pair   (issue_pair),
      .in_buffer (issue_buffer),
      .jet_a     (issue_jet_a),
      .jet_b     (issue_jet_b),
      .out_valid (lane_out_valid[l]),
      .out_pair  (lane_out_pair[l]),
      .out_buffer(lane_out_buffer[l]),
      .out_m2    (lane_out_m2[l])
    );
  end

  // mass store, one gated group per buffer and step
  // Lane 0 has a pair at every step, so its output names the group for all lanes.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar i = 0; i < STEPS; i++) begin : g_step
      logic write;
      logic store_clk;

      assign write = lane_out_valid[0]
                   && lane_out_buffer[0] == 1'(b)
                   && lane_out_pair[0] == PAIR_W'(LANES * i);

      kt_clock_gate u_store_gate (.clk(clk), .enable(write), .test_enable(test_en), .gated_clk(store_clk));

      for (genvar l = 0; l < LANES; l++) begin : g_lane
        if (l + LANES * i < PAIRS) begin : g_entry
          logic [M2_W-1:0] mass_q;

          always_ff @(posedge store_clk) begin
            mass_q <= lane_out_m2[l];
          end

          assign mass[b][l + LANES * i] = mass_q;
        end
      end
    end
  end

  // done after the last write
  logic done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= lane_out_valid[0] && lane_out_pair[0] == PAIR_W'(LAST_PAIR_OF_LANE0);
    end
  end

  assign done = done_q;
  assign done_tag = tag_q;

endmodule
