// Unit test of kt_mass_unit at LANES = 2, 3 and 4 against the pair mass formula
module kt_mass_unit_tb;
  import kt_pkg::*;
  import kt_tables_pkg::*;

  localparam int UNITS = 3;
  localparam int EVENTS = 400;

  // pair table, in the order of the specification
  localparam int PAIR_JET_A [15] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 3, 3, 4};
  localparam int PAIR_JET_B [15] = '{1, 2, 3, 4, 5, 2, 3, 4, 5, 3, 4, 5, 4, 5, 5};

  logic             clk;
  logic             rst;
  logic             start;
  logic [TAG_W-1:0] start_tag;
  logic [JET_W-1:0] lead [2][LEAD_JETS];

  logic             done_all [UNITS];
  logic [TAG_W-1:0] done_tag_all [UNITS];
  logic [M2_W-1:0]  mass_all [UNITS][2][PAIRS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic             done;
    logic [TAG_W-1:0] done_tag;
    logic [M2_W-1:0]  mass [2][PAIRS];

    kt_mass_unit #(.LANES(u + 2)) dut (
      .clk      (clk),
      .rst      (rst),
      .test_en  (1'b0),
      .start    (start),
      .start_tag(start_tag),
      .lead     (lead),
      .done     (done),
      .done_tag (done_tag),
      .mass     (mass)
    );

    assign done_all[u] = done;
    assign done_tag_all[u] = done_tag;
    assign mass_all[u] = mass;
  end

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

  // leading jets as the gather leaves them: non-empty ones first, by falling pt
  function automatic logic [35:0] random_jet(input int style);
    logic [35:0] jet;
    jet = 36'({$urandom, $urandom});
    case (style)
      0: jet[13:0] = 14'(16383 - $urandom_range(3));
      1: begin
        jet[23:14] = $urandom_range(1) == 0 ? 10'h1FF : 10'h200;
        jet[34:24] = $urandom_range(1) == 0 ? 11'h3FF : 11'h400;
      end
      default: ;
    endcase
    if (jet[13:0] == 14'd0) begin
      jet[13:0] = 14'd1;
    end
    return jet;
  endfunction

  task automatic fill_lead(input int buffer);
    int present;
    int style;
    logic [35:0] swap;
    present = $urandom_range(7) > 6 ? 6 : $urandom_range(6);
    style = $urandom_range(2);
    for (int j = 0; j < LEAD_JETS; j++) begin
      lead[buffer][j] = random_jet(style);
    end
    for (int i = 0; i < LEAD_JETS; i++) begin
      for (int j = i + 1; j < LEAD_JETS; j++) begin
        if (lead[buffer][j][13:0] > lead[buffer][i][13:0]) begin
          swap = lead[buffer][i];
          lead[buffer][i] = lead[buffer][j];
          lead[buffer][j] = swap;
        end
      end
    end
    for (int j = present; j < LEAD_JETS; j++) begin
      lead[buffer][j][13:0] = 14'd0;
    end
  endtask

  // expected state of each buffer
  logic [23:0]      expected_mass [2][PAIRS];
  logic             expected_known [2];
  int               start_cycle;
  logic [TAG_W-1:0] event_tag;
  int               cycle;
  int               errors;
  int               dones;

  function automatic int steps(input int lanes);
    return (PAIRS + lanes - 1) / lanes;
  endfunction

  task automatic check_units();
    int buffer;
    for (int u = 0; u < UNITS; u++) begin
      if (start_cycle >= 0 && cycle == start_cycle + steps(u + 2) + 5) begin
        buffer = int'(event_tag[TAG_W-1]);
        if (done_all[u] !== 1'b1 || done_tag_all[u] !== event_tag) begin
          errors++;
          $error("LANES %0d cycle %0d: done %b tag %h, expected done with tag %h",
                 u + 2, cycle, done_all[u], done_tag_all[u], event_tag);
        end
        dones++;
        for (int b = 0; b < 2; b++) begin
          if (b == buffer || expected_known[b]) begin
            for (int k = 0; k < PAIRS; k++) begin
              if (mass_all[u][b][k] !== expected_mass[b][k]) begin
                errors++;
                $error("LANES %0d cycle %0d: mass[%0d][%0d] = %0d, expected %0d",
                       u + 2, cycle, b, k, mass_all[u][b][k], expected_mass[b][k]);
              end
            end
          end
        end
      end else if (done_all[u] !== 1'b0) begin
        errors++;
        $error("LANES %0d cycle %0d: unexpected done %b", u + 2, cycle, done_all[u]);
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_units();
  endtask

  initial begin
    int buffer;
    int gap;

    errors = 0;
    dones = 0;
    cycle = 0;
    start_cycle = -1;
    event_tag = '0;
    expected_known = '{1'b0, 1'b0};
    rst = 1'b1;
    start = 1'b0;
    start_tag = '0;
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < LEAD_JETS; j++) begin
        lead[b][j] = '0;
      end
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    buffer = 0;
    for (int e = 0; e < EVENTS; e++) begin
      next_cycle();

      // start: the gather writes the buffer in the same edge
      fill_lead(buffer);
      start = 1'b1;
      start_tag = {1'(buffer), 12'($urandom)};
      start_cycle = cycle;
      event_tag = start_tag;
      for (int k = 0; k < PAIRS; k++) begin
        expected_mass[buffer][k] = reference_m2(lead[buffer][PAIR_JET_A[k]], lead[buffer][PAIR_JET_B[k]]);
      end

      // the other buffer is unknown meanwhile, and the unit must not read it
      gap = $urandom_range(3) == 0 ? 25 : 25 + $urandom_range(15);
      for (int n = 1; n < gap; n++) begin
        next_cycle();
        start = 1'b0;
        start_tag = 'x;
        if (n == 1) begin
          for (int j = 0; j < LEAD_JETS; j++) begin
            lead[1 - buffer][j] = 'x;
          end
        end
      end
      expected_known[buffer] = 1'b1;
      buffer = 1 - buffer;
    end

    repeat (20) next_cycle();

    if (dones != UNITS * EVENTS) begin
      errors++;
      $error("%0d done pulses checked, expected %0d", dones, UNITS * EVENTS);
    end
    if (errors != 0) begin
      $fatal(1, "kt_mass_unit: %0d errors", errors);
    end
    $display("kt_mass_unit: %0d events at each of LANES = 2, 3, 4", EVENTS);
    $display("UNIT PASS");
    $finish;
  end

endmodule
