// Unit test of kt_score_divider against floor(1024 |a - b| / (a + b)) at a latency of 12

module kt_score_divider_tb;
  import kt_pkg::*;

  localparam int LATENCY = 12;
  localparam int OPERANDS = 6000;
  localparam longint MASS_MAX = (longint'(1) << M2_W) - 1;

  logic clk = 1'b0;
  logic rst;
  logic test_en;
  logic in_valid;
  logic [M2_W-1:0] in_mass_a;
  logic [M2_W-1:0] in_mass_b;
  logic out_valid;
  logic [SCORE_W-1:0] out_score;

  kt_score_divider dut (
    .clk      (clk),
    .rst      (rst),
    .test_en  (test_en),
    .in_valid (in_valid),
    .in_mass_a(in_mass_a),
    .in_mass_b(in_mass_b),
    .out_valid(out_valid),
    .out_score(out_score)
  );

  always #5 clk = !clk;

  function automatic longint reference_score(longint mass_a, longint mass_b);
    longint sum;
    longint difference;
    sum = mass_a + mass_b;
    difference = (mass_a > mass_b) ? mass_a - mass_b : mass_b - mass_a;
    if (sum == 0) begin
      return 0;
    end
    return (1024 * difference) / sum;
  endfunction

  // expected output, one entry per cycle of delay
  logic expected_valid [LATENCY];
  longint expected_score [LATENCY];
  int checked;
  int errors;

  task automatic check_output();
    if (out_valid !== expected_valid[LATENCY-1]) begin
      $error("out_valid %b, expected %b", out_valid, expected_valid[LATENCY-1]);
      errors++;
    end else if (out_valid && out_score !== SCORE_W'(expected_score[LATENCY-1])) begin
      $error("score %0d, expected %0d", out_score, expected_score[LATENCY-1]);
      errors++;
    end else if (out_valid) begin
      checked++;
    end
  endtask

  task automatic shift_expected(logic valid, longint score);
    for (int i = LATENCY - 1; i > 0; i--) begin
      expected_valid[i] = expected_valid[i-1];
      expected_score[i] = expected_score[i-1];
    end
    expected_valid[0] = valid;
    expected_score[0] = score;
  endtask

  function automatic longint random_value(int bits);
    return longint'($urandom) & ((longint'(1) << bits) - 1);
  endfunction

  function automatic longint random_range(int low, int high);
    return longint'($urandom_range(low, high));
  endfunction

  // One operand pair by kind: random, small (ties), a zero, equal, full scale, or exactly
  // on a quotient step and one count either side of it.
  task automatic pick_operands(output longint mass_a, output longint mass_b);
    longint step;
    longint scale;
    case ($urandom_range(0, 9))
      0, 1: begin
        mass_a = random_value(M2_W);
        mass_b = random_value(M2_W);
      end
      2: begin
        mass_a = random_range(0, 3);
        mass_b = random_range(0, 3);
      end
      3: begin
        mass_a = 0;
        mass_b = (random_range(0, 1) == 1) ? random_value(M2_W) : 0;
        if (random_range(0, 1) == 1) begin
          mass_a = mass_b;
          mass_b = 0;
        end
      end
      4: begin
        mass_a = random_value(M2_W);
        mass_b = mass_a;
      end
      5: begin
        mass_a = MASS_MAX - random_range(0, 2);
        mass_b = (random_range(0, 1) == 1) ? MASS_MAX : random_range(0, 2);
      end
      6, 7, 8: begin
        step = random_range(0, 1023);
        scale = random_range(1, int'(MASS_MAX / 2048));
        mass_a = scale * (1024 + step) + random_range(0, 2) - 1;
        mass_b = scale * (1024 - step);
        if (mass_a < 0) begin
          mass_a = 0;
        end
      end
      default: begin
        mass_a = random_value($urandom_range(1, M2_W));
        mass_b = random_value($urandom_range(1, M2_W));
      end
    endcase
  endtask

  initial begin
    longint mass_a;
    longint mass_b;
    int in_flight_cycle;

    checked = 0;
    errors = 0;
    rst = 1'b1;
    test_en = 1'b0;
    in_valid = 1'b0;
    in_mass_a = 'x;
    in_mass_b = 'x;
    for (int i = 0; i < LATENCY; i++) begin
      expected_valid[i] = 1'b0;
      expected_score[i] = 0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // streams with bubbles, then back to back
    for (int n = 0; n < OPERANDS; n++) begin
      @(negedge clk);
      check_output();
      in_valid = (n > OPERANDS / 2) || ($urandom_range(0, 3) != 0);
      if (in_valid) begin
        pick_operands(mass_a, mass_b);
        in_mass_a = M2_W'(mass_a);
        in_mass_b = M2_W'(mass_b);
        shift_expected(1'b1, reference_score(mass_a, mass_b));
      end else begin
        in_mass_a = 'x;
        in_mass_b = 'x;
        shift_expected(1'b0, 0);
      end
    end

    // a reset drops whatever is in flight
    in_flight_cycle = $urandom_range(2, LATENCY - 2);
    for (int n = 0; n < in_flight_cycle; n++) begin
      @(negedge clk);
      check_output();
      in_valid = 1'b1;
      in_mass_a = M2_W'($urandom);
      in_mass_b = M2_W'($urandom);
      shift_expected(1'b1, reference_score(longint'(in_mass_a), longint'(in_mass_b)));
    end
    @(negedge clk);
    check_output();
    rst = 1'b1;
    in_valid = 1'b0;
    in_mass_a = 'x;
    in_mass_b = 'x;
    for (int i = 0; i < LATENCY; i++) begin
      expected_valid[i] = 1'b0;
    end
    @(negedge clk);
    rst = 1'b0;
    repeat (LATENCY + 2) begin
      @(negedge clk);
      check_output();
    end

    if (errors != 0 || checked < OPERANDS / 2) begin
      $fatal(1, "kt_score_divider: %0d errors, %0d scores checked", errors, checked);
    end
    $display("kt_score_divider: %0d scores checked", checked);
    $display("UNIT PASS");
    $finish;
  end

endmodule
