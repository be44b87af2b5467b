// Pairing scan: scores the 45 pairings of an event and keeps the best valid one.
// From start we issue three pairings per cycle for 15 cycles into three score dividers,
// reading both pair masses from the event's buffer. The start pulse runs down a delay
// line beside the dividers, and where the scores come out a one-cycle loop keeps the
// lowest score, ties going to the lower pairing number. done follows start by 28 cycles.
module kt_pair_scan
  import kt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 start,
  input  logic [TAG_W-1:0]     start_tag,
  input  logic [M2_W-1:0]      mass [2][PAIRS],
  input  logic [LEAD_JETS-1:0] jet_present [2],
  output logic                 done,
  output logic [TAG_W-1:0]     done_tag,
  output logic                 win_valid,
  output logic [PAIRING_W-1:0] win_pairing,
  output logic [SCORE_W-1:0]   win_score
);

  localparam int PIPES = 3;
  localparam int ISSUE_CYCLES = PAIRINGS / PIPES;
  localparam int DIVIDER_LATENCY = SCORE_W + 1;
  localparam int RESULT_FIRST = DIVIDER_LATENCY + 1;
  localparam int RESULT_LAST = RESULT_FIRST + ISSUE_CYCLES - 1;
  localparam int DONE_STEP = RESULT_LAST + 1;

  function automatic logic [LEAD_JETS-1:0] pair_jets(input int pair);
    return (LEAD_JETS'(1) << pair_first(pair)) | (LEAD_JETS'(1) << pair_second(pair));
  endfunction

  // start delay line
  logic [DONE_STEP:1] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[DONE_STEP-1:1], start};
    end
  end

  // Starts must be at least 15 cycles apart, or the issue and the minimum would mix events.
  assert property (@(posedge clk) disable iff (rst) start |-> !(|step[ISSUE_CYCLES-1:1]));

  // The tag skips the dividers. It is held from start and handed to a second register
  // after the last issue cycle, which is enough because starts are 25 cycles apart.
  logic issue_tag_clk;
  logic result_tag_clk;
  logic [TAG_W-1:0] issue_tag;
  logic [TAG_W-1:0] result_tag;

  kt_clock_gate u_issue_tag_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_en),
    .gated_clk  (issue_tag_clk)
  );

  always_ff @(posedge issue_tag_clk) begin
    issue_tag <= start_tag;
  end

  kt_clock_gate u_result_tag_gate (
    .clk        (clk),
    .enable     (step[ISSUE_CYCLES-1]),
    .test_enable(test_en),
    .gated_clk  (result_tag_clk)
  );

  always_ff @(posedge result_tag_clk) begin
    result_tag <= issue_tag;
  end

  // buffer of the event at issue
  logic [ISSUE_CYCLES-1:0] issue_step;
  logic buffer;
  logic [M2_W-1:0] buffer_mass [PAIRS];
  logic [LEAD_JETS-1:0] present;

  assign issue_step = {step[ISSUE_CYCLES-1:1], start};
  assign buffer = start ? start_tag[TAG_W-1] : issue_tag[TAG_W-1];
  assign present = jet_present[buffer];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      buffer_mass[pair] = mass[buffer][pair];
    end
  end

  // issue and score, pairing 3c + pipe at issue cycle c
  logic [PIPES-1:0] operand_valid;
  logic [PIPES-1:0] result_valid;
  logic [SCORE_W-1:0] result_score [PIPES];

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic [M2_W-1:0] choice_a [ISSUE_CYCLES];
    logic [M2_W-1:0] choice_b [ISSUE_CYCLES];
    logic [ISSUE_CYCLES-1:0] choice_valid;
    logic [M2_W-1:0] issue_mass_a;
    logic [M2_W-1:0] issue_mass_b;
    logic issue_valid;
    logic operand_clk;
    logic [M2_W-1:0] operand_a;
    logic [M2_W-1:0] operand_b;

    for (genvar cycle = 0; cycle < ISSUE_CYCLES; cycle++) begin : g_cycle
      localparam int PAIRING = PIPES * cycle + pipe;
      localparam int PAIR_A = int'(pairing_first(PAIRING));
      localparam int PAIR_B = int'(pairing_second(PAIRING));
      localparam logic [LEAD_JETS-1:0] JETS_USED = pair_jets(PAIR_A) | pair_jets(PAIR_B);

      assign choice_a[cycle] = issue_step[cycle] ? buffer_mass[PAIR_A] : '0;
      assign choice_b[cycle] = issue_step[cycle] ? buffer_mass[PAIR_B] : '0;
      assign choice_valid[cycle] = issue_step[cycle] && ((present & JETS_USED) == JETS_USED);
    end

    always_comb begin
      issue_mass_a = '0;
      issue_mass_b = '0;
      for (int cycle = 0; cycle < ISSUE_CYCLES; cycle++) begin
        issue_mass_a = issue_mass_a | choice_a[cycle];
        issue_mass_b = issue_mass_b | choice_b[cycle];
      end
    end

    assign issue_valid = |choice_valid;

    // operand registers
    always_ff @(posedge clk) begin
      if (rst) begin
        operand_valid[pipe] <= 1'b0;
      end else begin
        operand_valid[pipe] <= issue_valid;
      end
    end

    kt_clock_gate u_operand_gate (
      .clk        (clk),
      .enable     (issue_valid),
      .test_enable(test_en),
      .gated_clk  (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_a <= issue_mass_a;
      operand_b <= issue_mass_b;
    end

    kt_score_divider u_divider (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .in_valid  (operand_valid[pipe]),
      .in_mass_a (operand_a),
      .in_mass_b (operand_b),
      .out_valid (result_valid[pipe]),
      .out_score (result_score[pipe])
    );
  end

  // pairing numbers of the results
  logic [PAIRING_W-1:0] result_pairing [PIPES];

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      result_pairing[pipe] = '0;
      for (int cycle = 0; cycle < ISSUE_CYCLES; cycle++) begin
        if (step[RESULT_FIRST + cycle]) begin
          result_pairing[pipe] = result_pairing[pipe] | PAIRING_W'(PIPES * cycle + pipe);
        end
      end
    end
  end

  // running minimum
  // Contestant 0 is the best so far and 1 to 3 are this cycle's results, in pairing order.
  // A contestant beats every later one unless that one is valid with a lower score, and
  // an invalid one loses to all, so ties go to the lower pairing number.
  localparam int CONTESTANTS = PIPES + 1;

  logic first_result;
  logic result_window;
  logic best_clk;
  logic best_valid;
  logic [SCORE_W-1:0] best_score;
  logic [PAIRING_W-1:0] best_pairing;
  logic [CONTESTANTS-1:0] contestant_valid;
  logic [SCORE_W-1:0] contestant_score [CONTESTANTS];
  logic [PAIRING_W-1:0] contestant_pairing [CONTESTANTS];
  logic [CONTESTANTS-1:0] beats [CONTESTANTS];
  logic [CONTESTANTS-1:0] wins;
  logic [SCORE_W-1:0] next_score;
  logic [PAIRING_W-1:0] next_pairing;

  assign first_result = step[RESULT_FIRST];
  assign result_window = |step[RESULT_LAST:RESULT_FIRST];

  // The first result of an event starts from an empty best, which also leaves pairing
  // and score at 0 when no pairing is valid.
  assign contestant_valid[0] = best_valid && !first_result;
  assign contestant_score[0] = first_result ? '0 : best_score;
  assign contestant_pairing[0] = first_result ? '0 : best_pairing;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_contestant
    assign contestant_valid[pipe + 1] = result_valid[pipe];
    assign contestant_score[pipe + 1] = result_score[pipe];
    assign contestant_pairing[pipe + 1] = result_pairing[pipe];
  end

  always_comb begin
    for (int i = 0; i < CONTESTANTS; i++) begin
      beats[i] = '0;
      for (int j = i + 1; j < CONTESTANTS; j++) begin
        beats[i][j] = !contestant_valid[j]
                      || (contestant_valid[i] && contestant_score[i] <= contestant_score[j]);
      end
    end

    for (int i = 0; i < CONTESTANTS; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < CONTESTANTS; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && !beats[j][i];
        end
        if (j > i) begin
          wins[i] = wins[i] && beats[i][j];
        end
      end
    end

    next_score = '0;
    next_pairing = '0;
    for (int i = 0; i < CONTESTANTS; i++) begin
      if (wins[i]) begin
        next_score = next_score | contestant_score[i];
        next_pairing = next_pairing | contestant_pairing[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= |contestant_valid;
    end
  end

  kt_clock_gate u_best_gate (
    .clk        (clk),
    .enable     (result_window),
    .test_enable(test_en),
    .gated_clk  (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_score <= next_score;
    best_pairing <= next_pairing;
  end

  // result
  assign done = step[DONE_STEP];
  assign done_tag = result_tag;
  assign win_valid = best_valid;
  assign win_pairing = best_pairing;
  assign win_score = best_score;

endmodule
