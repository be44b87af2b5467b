// Unit test of kt_pair_scan: the winning pairing of every event, 28 cycles after start

module kt_pair_scan_tb;
  import kt_pkg::*;

  localparam int LATENCY = 28;
  localparam int ISSUE_CYCLES = 15;
  localparam int EVENTS = 400;
  localparam longint MASS_MAX = (longint'(1) << M2_W) - 1;

  logic clk = 1'b0;
  logic rst;
  logic test_en;
  logic start;
  logic [TAG_W-1:0] start_tag;
  logic [M2_W-1:0] mass [2][PAIRS];
  logic [LEAD_JETS-1:0] jet_present [2];
  logic done;
  logic [TAG_W-1:0] done_tag;
  logic win_valid;
  logic [PAIRING_W-1:0] win_pairing;
  logic [SCORE_W-1:0] win_score;

  kt_pair_scan dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .start      (start),
    .start_tag  (start_tag),
    .mass       (mass),
    .jet_present(jet_present),
    .done       (done),
    .done_tag   (done_tag),
    .win_valid  (win_valid),
    .win_pairing(win_pairing),
    .win_score  (win_score)
  );

  always #5 clk = !clk;

  // pairs and pairings, numbered in lexicographic order
  int pair_jet_a [PAIRS];
  int pair_jet_b [PAIRS];
  int pairing_pair_a [PAIRINGS];
  int pairing_pair_b [PAIRINGS];

  function automatic void number_pairings();
    int count;
    count = 0;
    for (int a = 0; a < LEAD_JETS; a++) begin
      for (int b = a + 1; b < LEAD_JETS; b++) begin
        pair_jet_a[count] = a;
        pair_jet_b[count] = b;
        count++;
      end
    end
    count = 0;
    for (int x = 0; x < PAIRS; x++) begin
      for (int y = x + 1; y < PAIRS; y++) begin
        if (pair_jet_a[x] != pair_jet_a[y] && pair_jet_a[x] != pair_jet_b[y]
            && pair_jet_b[x] != pair_jet_a[y] && pair_jet_b[x] != pair_jet_b[y]) begin
          pairing_pair_a[count] = x;
          pairing_pair_b[count] = y;
          count++;
        end
      end
    end
    if (count != PAIRINGS) begin
      $fatal(1, "%0d pairings numbered", count);
    end
  endfunction

  // a few entries of the pairing table as printed
  function automatic void check_pairing_table();
    int entries [5][3] = '{'{0, 0, 9}, '{12, 2, 5}, '{20, 3, 8}, '{36, 7, 9}, '{44, 11, 12}};
    foreach (entries[i]) begin
      if (pairing_pair_a[entries[i][0]] != entries[i][1]
          || pairing_pair_b[entries[i][0]] != entries[i][2]) begin
        $fatal(1, "pairing %0d is not pairs %0d, %0d", entries[i][0], entries[i][1], entries[i][2]);
      end
    end
  endfunction

  typedef struct {
    logic [TAG_W-1:0] tag;
    logic [LEAD_JETS-1:0] present;
    longint masses [PAIRS];
    int start_cycle;
    logic valid;
    int pairing;
    int score;
  } event_t;

  function automatic int pairing_score(longint mass_a, longint mass_b);
    longint sum;
    longint difference;
    sum = mass_a + mass_b;
    difference = (mass_a > mass_b) ? mass_a - mass_b : mass_b - mass_a;
    return (sum == 0) ? 0 : int'((1024 * difference) / sum);
  endfunction

  function automatic void reference_winner(ref event_t event_data);
    int score;
    int jets [4];
    logic used;
    event_data.valid = 1'b0;
    event_data.pairing = 0;
    event_data.score = 0;
    for (int p = 0; p < PAIRINGS; p++) begin
      jets = '{pair_jet_a[pairing_pair_a[p]], pair_jet_b[pairing_pair_a[p]],
               pair_jet_a[pairing_pair_b[p]], pair_jet_b[pairing_pair_b[p]]};
      used = 1'b1;
      foreach (jets[j]) begin
        used = used && event_data.present[jets[j]];
      end
      if (used) begin
        score = pairing_score(event_data.masses[pairing_pair_a[p]],
                              event_data.masses[pairing_pair_b[p]]);
        if (!event_data.valid || score < event_data.score) begin
          event_data.valid = 1'b1;
          event_data.pairing = p;
          event_data.score = score;
        end
      end
    end
  endfunction

  // Events mix full-range masses, masses of 0 to 3 (many ties), zeros and full scale,
  // and leading-jet patterns from none to six jets, most of them a prefix.
  function automatic void make_event(ref event_t event_data);
    int kind;
    int jets;
    kind = $urandom_range(0, 5);
    for (int i = 0; i < PAIRS; i++) begin
      case (kind)
        0, 1: event_data.masses[i] = longint'($urandom) & MASS_MAX;
        2: event_data.masses[i] = longint'($urandom_range(0, 3));
        3: event_data.masses[i] = ($urandom_range(0, 2) == 0) ? 0 : longint'($urandom) & MASS_MAX;
        4: event_data.masses[i] = ($urandom_range(0, 1) == 0) ? MASS_MAX : MASS_MAX - 1;
        default: event_data.masses[i] = longint'($urandom) & ((longint'(1) << $urandom_range(1, 8)) - 1);
      endcase
    end
    if ($urandom_range(0, 4) == 0) begin
      event_data.present = LEAD_JETS'($urandom);
    end else begin
      jets = $urandom_range(0, LEAD_JETS);
      jets = ($urandom_range(0, 1) == 0) ? LEAD_JETS : jets;
      event_data.present = LEAD_JETS'((1 << jets) - 1);
    end
    event_data.tag = TAG_W'($urandom);
  endfunction

  int cycle;
  int errors;
  int checked;
  int valid_winners;
  int issue_end [2];
  event_t pending [$];

  // Outside its issue window each buffer gets new random contents every cycle, so a read
  // at the wrong time or from the wrong buffer changes the result.
  task automatic scramble_idle_buffers();
    for (int b = 0; b < 2; b++) begin
      if (cycle > issue_end[b]) begin
        for (int i = 0; i < PAIRS; i++) begin
          mass[b][i] = M2_W'($urandom);
        end
        jet_present[b] = LEAD_JETS'($urandom);
      end
    end
  endtask

  task automatic check_result();
    event_t expected;
    if (done === 1'b1) begin
      if (pending.size() == 0) begin
        $error("cycle %0d: done without an event", cycle);
        errors++;
        return;
      end
      expected = pending.pop_front();
      if (cycle != expected.start_cycle + LATENCY) begin
        $error("cycle %0d: done for the start at %0d", cycle, expected.start_cycle);
        errors++;
      end else if (done_tag !== expected.tag || win_valid !== expected.valid
                   || win_pairing !== PAIRING_W'(expected.pairing)
                   || win_score !== SCORE_W'(expected.score)) begin
        $error("cycle %0d: tag %h valid %b pairing %0d score %0d, expected %h %b %0d %0d",
               cycle, done_tag, win_valid, win_pairing, win_score,
               expected.tag, expected.valid, expected.pairing, expected.score);
        errors++;
      end else begin
        checked++;
        valid_winners += int'(win_valid);
      end
    end else if (done !== 1'b0) begin
      $error("cycle %0d: done is %b", cycle, done);
      errors++;
    end else if (pending.size() != 0 && cycle >= pending[0].start_cycle + LATENCY) begin
      $error("cycle %0d: no done for the start at %0d", cycle, pending[0].start_cycle);
      errors++;
      void'(pending.pop_front());
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_result();
    start = 1'b0;
    start_tag = 'x;
    scramble_idle_buffers();
  endtask

  task automatic issue_event(int gap);
    event_t event_data;
    logic buffer;
    repeat (gap - 1) begin
      next_cycle();
    end
    next_cycle();
    make_event(event_data);
    reference_winner(event_data);
    event_data.start_cycle = cycle;
    buffer = event_data.tag[TAG_W-1];
    for (int i = 0; i < PAIRS; i++) begin
      mass[buffer][i] = M2_W'(event_data.masses[i]);
    end
    jet_present[buffer] = event_data.present;
    issue_end[buffer] = cycle + ISSUE_CYCLES - 1;
    start = 1'b1;
    start_tag = event_data.tag;
    pending.push_back(event_data);
  endtask

  initial begin
    int gap;

    number_pairings();
    check_pairing_table();
    cycle = 0;
    errors = 0;
    checked = 0;
    valid_winners = 0;
    issue_end = '{-1, -1};
    rst = 1'b1;
    test_en = 1'b0;
    start = 1'b0;
    start_tag = 'x;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < PAIRS; i++) begin
        mass[b][i] = 'x;
      end
      jet_present[b] = 'x;
    end
    repeat (3) next_cycle();
    rst = 1'b0;

    // events at the slot spacing and further apart
    for (int n = 0; n < EVENTS; n++) begin
      gap = ($urandom_range(0, 1) == 0) ? SLOT_CYCLES : $urandom_range(SLOT_CYCLES, 3 * SLOT_CYCLES);
      issue_event(gap);
    end
    repeat (LATENCY + 2) next_cycle();

    // a reset in the middle of two events drops both
    issue_event(SLOT_CYCLES);
    issue_event(SLOT_CYCLES);
    repeat ($urandom_range(1, 2)) next_cycle();
    rst = 1'b1;
    pending.delete();
    next_cycle();
    rst = 1'b0;
    repeat (LATENCY + 2) next_cycle();

    // and the next event after it is whole
    issue_event(1);
    repeat (LATENCY + 2) next_cycle();

    if (errors != 0 || checked != EVENTS + 1 || pending.size() != 0) begin
      $fatal(1, "kt_pair_scan: %0d errors, %0d events checked", errors, checked);
    end
    $display("kt_pair_scan: %0d events checked, %0d with a valid pairing", checked, valid_winners);
    $display("UNIT PASS");
    $finish;
  end

endmodule
