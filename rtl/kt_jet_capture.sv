// Jet input register, candidate buffer, sort keys and count over threshold
//
// Each jet beat is registered at the port and, if the event control accepts
// it, written into its quarter of the candidate buffer. In the cycle of the
// last beat we present the 16 sort keys, taking beats 0 to 2 from the buffer
// and beat 3 straight from the input register, with the count of candidates
// over threshold. One buffer is enough because accepted frames start at least
// 25 cycles apart and the gather reads the buffer 5 cycles after the last beat.
module kt_jet_capture
  import kt_pkg::*;
(
  input  logic                              clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                              rst,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                              test_en,

  input  logic                              jet_valid,
  input  logic [JETS_PER_BEAT*JET_W-1:0]    jet_data,

  input  logic                              beat_en,
  input  logic [1:0]                        beat,
  input  logic                              last,
  input  logic [TAG_W-1:0]                  tag_in,
  input  logic [PT_W-1:0]                   threshold,

  output logic                              keys_valid,
  output logic [TAG_W-1:0]                  keys_tag,
  output logic [COUNT_W-1:0]                keys_count,
  output logic [KEY_W-1:0]                  keys [JETS],

  output logic [JET_W-1:0]                  cand [JETS]
);

  localparam int INDEX_W = KEY_W - PT_W;
  localparam int BEAT_COUNT_W = $clog2(JETS_PER_BEAT + 1);
  localparam int PARTIAL_W = $clog2((JET_BEATS - 1) * JETS_PER_BEAT + 1);

  logic                           input_clk;
  logic [JETS_PER_BEAT*JET_W-1:0] jet_q;
  logic [PARTIAL_W-1:0]           partial_count_q;

  // input register
  kt_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (jet_valid),
    .test_enable(test_en),
    .gated_clk  (input_clk)
  );

  // beat count over threshold
  logic [BEAT_COUNT_W-1:0] beat_count;

  always_comb begin
    beat_count = '0;
    for (int j = 0; j < JETS_PER_BEAT; j++) begin
      if (jet_q[j*JET_W+JET_PT_LSB +: PT_W] > threshold) begin
        beat_count = beat_count + 1'b1;
      end
    end
  end

  // The partial count rides on the input register clock, which runs for
  // every beat at the port. Beat 0 restarts it and beat 3 is never added
  // here, so loads outside an accepted frame are harmless.
  logic [PARTIAL_W-1:0] partial_count_next;

  always_comb begin
    if (beat_en && beat != 2'd0) begin
      partial_count_next = partial_count_q + PARTIAL_W'(beat_count);
    end else begin
      partial_count_next = PARTIAL_W'(beat_count);
    end
  end

  always_ff @(posedge input_clk) begin
    jet_q <= jet_data;
    partial_count_q <= partial_count_next;
  end

  // candidate buffer, one gate per beat
  for (genvar k = 0; k < JET_BEATS; k++) begin : g_quarter
    logic             write_clk;
    logic [JET_W-1:0] entry_q [JETS_PER_BEAT];

    kt_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (beat_en && beat == 2'(k)),
      .test_enable(test_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
      for (int j = 0; j < JETS_PER_BEAT; j++) begin
        entry_q[j] <= jet_q[j*JET_W +: JET_W];
      end
    end

    for (genvar j = 0; j < JETS_PER_BEAT; j++) begin : g_entry
      assign cand[k*JETS_PER_BEAT+j] = entry_q[j];
    end
  end

  // sort keys
  always_comb begin
    for (int i = 0; i < JETS; i++) begin
      if (i < (JET_BEATS - 1) * JETS_PER_BEAT) begin
        keys[i][KEY_W-1 -: PT_W] = cand[i][JET_PT_LSB +: PT_W];
      end else begin
        keys[i][KEY_W-1 -: PT_W] = jet_q[(i%JETS_PER_BEAT)*JET_W+JET_PT_LSB +: PT_W];
      end
      keys[i][INDEX_W-1:0] = INDEX_W'(JETS - 1 - i);
    end
  end

  assign keys_valid = last;
  assign keys_tag = tag_in;
  assign keys_count = COUNT_W'(partial_count_q) + COUNT_W'(beat_count);

endmodule
