// Six leading jets and the count, gathered into the event's jet buffer
module kt_jet_gather
  import kt_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  input  logic               in_valid,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic [COUNT_W-1:0] in_count,
  input  logic [3:0]         in_index [LEAD_JETS],
  input  logic [JET_W-1:0]   cand [JETS],

  output logic               lead_valid,
  output logic [TAG_W-1:0]   lead_tag,
  output logic [JET_W-1:0]   lead [2][LEAD_JETS],
  output logic [COUNT_W-1:0] count [2]
);

  logic buffer;

  assign buffer = in_tag[TAG_W-1];

  // leading jet select
  logic [JET_W-1:0] selected [LEAD_JETS];

  always_comb begin
    for (int i = 0; i < LEAD_JETS; i++) begin
      selected[i] = cand[in_index[i]];
    end
  end

  // lead buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic               load_clk;
    logic [JET_W-1:0]   lead_q [LEAD_JETS];
    logic [COUNT_W-1:0] count_q;

    kt_clock_gate u_load_gate (
      .clk        (clk),
      .enable     (in_valid && buffer == 1'(b)),
      .test_enable(test_en),
      .gated_clk  (load_clk)
    );

    always_ff @(posedge load_clk) begin
      lead_q <= selected;
      count_q <= in_count;
    end

    assign lead[b] = lead_q;
    assign count[b] = count_q;
  end

  // valid and tag
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_valid <= 1'b0;
    end else begin
      lead_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lead_tag <= in_tag;
    end
  end

endmodule
