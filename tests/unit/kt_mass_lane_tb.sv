// Unit test of kt_mass_lane against the pair mass formula
module kt_mass_lane_tb;
  import kt_pkg::*;
  import kt_tables_pkg::*;

  localparam int LATENCY = 5;

  logic              clk;
  logic              rst;
  logic              in_valid;
  logic [PAIR_W-1:0] in_pair;
  logic              in_buffer;
  logic [JET_W-1:0]  jet_a;
  logic [JET_W-1:0]  jet_b;
  logic              out_valid;
  logic [PAIR_W-1:0] out_pair;
  logic              out_buffer;
  logic [M2_W-1:0]   out_m2;

  kt_mass_lane dut (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .in_valid  (in_valid),
    .in_pair   (in_pair),
    .in_buffer (in_buffer),
    .jet_a     (jet_a),
    .jet_b     (jet_b),
    .out_valid (out_valid),
    .out_pair  (out_pair),
    .out_buffer(out_buffer),
    .out_m2    (out_m2)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // reference, written from the formula
  function automatic logic [23:0] reference_m2(input logic [35:0] a, input logic [35:0] b);
    int     eta_a;
    int     eta_b;
    int     phi_a;
    int     phi_b;
    int     deta;
    int     d;
    longint c;
    longint product;
    eta_a = int'(signed'(a[23:14]));
    eta_b = int'(signed'(b[23:14]));
    phi_a = int'(signed'(a[34:24]));
    phi_b = int'(signed'(b[34:24]));
    deta = eta_a > eta_b ? eta_a - eta_b : eta_b - eta_a;
    d = phi_a > phi_b ? phi_a - phi_b : phi_b - phi_a;
    if (d >= 1440) begin
      d = d - 1440;
    end
    if (d > 720) begin
      d = 1440 - d;
    end
    c = longint'(COSH_TABLE[deta / 8]) - longint'(COS_TABLE[d / 8]);
    product = longint'(a[13:0]) * longint'(b[13:0]) * c;
    product = product >>> 14;
    return product > 64'd16777215 ? 24'hFFFFFF : product[23:0];
  endfunction

  function automatic logic [35:0] make_jet(input int pt, input int eta, input int phi);
    logic [35:0] jet;
    jet = {$urandom} % 2 == 0 ? 36'h0 : 36'h8_0000_0000;
    jet[13:0] = 14'(pt);
    jet[23:14] = 10'(eta);
    jet[34:24] = 11'(phi);
    return jet;
  endfunction

  // stimulus list
  logic [35:0] stimulus_a [$];
  logic [35:0] stimulus_b [$];

  task automatic add_pair(input logic [35:0] a, input logic [35:0] b);
    stimulus_a.push_back(a);
    stimulus_b.push_back(b);
  endtask

  function automatic int random_pt();
    case ($urandom_range(3))
      0: return 0;
      1: return 16383 - $urandom_range(15);
      default: return $urandom_range(16383);
    endcase
  endfunction

  task automatic build_stimulus();
    int phi_b;

    // saturation and its edges (c = 4096 at equal eta and dphi = 720)
    add_pair(make_jet(16383, 511, 0), make_jet(16383, -512, 720));
    add_pair(make_jet(16383, -512, -1024), make_jet(16383, 511, -304));
    add_pair(make_jet(12291, 100, 360), make_jet(5460, 100, -360));
    add_pair(make_jet(8192, 100, 360), make_jet(8192, 100, -360));
    add_pair(make_jet(8192, 100, 360), make_jet(8191, 100, -360));

    // empty jets
    add_pair(make_jet(0, 511, 0), make_jet(16383, -512, 720));
    add_pair(make_jet(16383, 511, 0), make_jet(0, -512, 720));
    add_pair(make_jet(0, 0, 0), make_jet(0, 0, 0));

    // eta extremes
    add_pair(make_jet(1000, 511, 5), make_jet(2000, -512, 5));
    add_pair(make_jet(1000, -512, 5), make_jet(2000, 511, 5));
    add_pair(make_jet(1000, 511, 5), make_jet(2000, 511, 5));
    add_pair(make_jet(1000, -512, 5), make_jet(2000, -512, 5));
    add_pair(make_jet(1000, 0, 5), make_jet(2000, 7, 5));
    add_pair(make_jet(1000, 0, 5), make_jet(2000, 8, 5));

    // phi at the ends of its range
    add_pair(make_jet(3000, 0, 1023), make_jet(3000, 0, -1024));
    add_pair(make_jet(3000, 0, -1024), make_jet(3000, 0, 1023));
    add_pair(make_jet(3000, 0, -1024), make_jet(3000, 0, 0));
    add_pair(make_jet(3000, 0, 1023), make_jet(3000, 0, 0));
    add_pair(make_jet(3000, 0, -1024), make_jet(3000, 0, 416));
    add_pair(make_jet(3000, 0, 1023), make_jet(3000, 0, -417));

    // every phi difference, both signs
    for (int u = -2047; u <= 2047; u++) begin
      phi_b = u >= 0 ? -1024 + $urandom_range(2047 - u) : -1024 - u + $urandom_range(2047 + u);
      add_pair(make_jet(random_pt(), $urandom_range(1023) - 512, phi_b + u),
               make_jet(random_pt(), $urandom_range(1023) - 512, phi_b));
    end

    // every eta difference
    for (int e = 0; e <= 1023; e++) begin
      add_pair(make_jet(random_pt(), e - 512, $urandom_range(2047) - 1024),
               make_jet(random_pt(), -512, $urandom_range(2047) - 1024));
    end

    // random words
    for (int n = 0; n < 3000; n++) begin
      add_pair(36'({$urandom, $urandom}), 36'({$urandom, $urandom}));
    end
  endtask

  // scoreboard
  typedef struct {
    int          due;
    logic [3:0]  pair;
    logic        buffer;
    logic [23:0] m2;
  } expect_t;

  expect_t expected [$];
  int      cycle;
  int      errors;
  int      checked;

  task automatic check_output();
    expect_t head;
    if (expected.size() > 0 && expected[0].due == cycle) begin
      head = expected.pop_front();
      if (out_valid !== 1'b1 || out_pair !== head.pair || out_buffer !== head.buffer || out_m2 !== head.m2) begin
        errors++;
        $error("cycle %0d: got valid %b pair %0d buffer %b m2 %0d, expected pair %0d buffer %b m2 %0d",
               cycle, out_valid, out_pair, out_buffer, out_m2, head.pair, head.buffer, head.m2);
      end
      checked++;
    end else if (out_valid !== 1'b0) begin
      errors++;
      $error("cycle %0d: unexpected out_valid %b", cycle, out_valid);
    end
  endtask

  initial begin
    expect_t entry;

    errors = 0;
    checked = 0;
    cycle = 0;
    rst = 1'b1;
    in_valid = 1'b0;
    in_pair = '0;
    in_buffer = 1'b0;
    jet_a = '0;
    jet_b = '0;
    build_stimulus();

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // random bubbles between pairs, then a drain
    while (stimulus_a.size() > 0 || expected.size() > 0) begin
      @(negedge clk);
      cycle++;
      check_output();
      if (stimulus_a.size() > 0 && $urandom_range(4) != 0) begin
        in_valid = 1'b1;
        in_pair = 4'($urandom_range(14));
        in_buffer = 1'($urandom);
        jet_a = stimulus_a.pop_front();
        jet_b = stimulus_b.pop_front();
        entry.due = cycle + LATENCY;
        entry.pair = in_pair;
        entry.buffer = in_buffer;
        entry.m2 = reference_m2(jet_a, jet_b);
        expected.push_back(entry);
      end else begin
        in_valid = 1'b0;
        in_pair = 'x;
        in_buffer = 1'bx;
        jet_a = 'x;
        jet_b = 'x;
      end
    end

    repeat (8) begin
      @(negedge clk);
      cycle++;
      check_output();
    end

    if (errors != 0) begin
      $fatal(1, "kt_mass_lane: %0d errors in %0d results", errors, checked);
    end
    $display("kt_mass_lane: %0d results checked", checked);
    $display("UNIT PASS");
    $finish;
  end

endmodule
