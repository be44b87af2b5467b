// Unit testbench of kt_record against the record layout of the specification
`timescale 1ns / 1ps

module kt_record_tb;
  import kt_pkg::*;

  localparam int CYCLES = 4000;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst;
  logic start;
  logic [TAG_W-1:0] start_tag;
  logic win_valid;
  logic [PAIRING_W-1:0] win_pairing;
  logic [SCORE_W-1:0] win_score;
  logic [M2_W-1:0] mass [2][PAIRS];
  logic [JET_W-1:0] lead [2][LEAD_JETS];
  logic [COUNT_W-1:0] count [2];
  logic [1:0] store_index;
  logic store_ok;
  logic [SUM_W-1:0] store_sum;
  logic res_valid;
  logic [RECORD_W-1:0] res_data;
  logic mem_write;
  logic [ADDR_W-1:0] mem_addr;
  logic [RECORD_W-1:0] mem_data;
  logic record_done;
  logic record_drop;
  logic [ADDR_W-1:0] drop_addr;

  kt_record dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .start      (start),
    .start_tag  (start_tag),
    .win_valid  (win_valid),
    .win_pairing(win_pairing),
    .win_score  (win_score),
    .mass       (mass),
    .lead       (lead),
    .count      (count),
    .store_index(store_index),
    .store_ok   (store_ok),
    .store_sum  (store_sum),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .mem_write  (mem_write),
    .mem_addr   (mem_addr),
    .mem_data   (mem_data),
    .record_done(record_done),
    .record_drop(record_drop),
    .drop_addr  (drop_addr)
  );

  // event store seen by the record unit
  bit store_entry_ok [4];
  logic [SUM_W-1:0] store_entry_sum [4];

  assign store_ok = store_entry_ok[store_index];
  assign store_sum = store_entry_sum[store_index];

  // pairs and pairings enumerated here, apart from the package
  int pair_jet_a [PAIRS];
  int pair_jet_b [PAIRS];
  int pairing_x [PAIRINGS];
  int pairing_y [PAIRINGS];

  task automatic build_tables();
    int n;
    n = 0;
    for (int a = 0; a < 6; a++) begin
      for (int b = a + 1; b < 6; b++) begin
        pair_jet_a[n] = a;
        pair_jet_b[n] = b;
        n++;
      end
    end
    n = 0;
    for (int x = 0; x < PAIRS; x++) begin
      for (int y = x + 1; y < PAIRS; y++) begin
        if (pair_jet_a[x] != pair_jet_a[y] && pair_jet_a[x] != pair_jet_b[y]
            && pair_jet_b[x] != pair_jet_a[y] && pair_jet_b[x] != pair_jet_b[y]) begin
          pairing_x[n] = x;
          pairing_y[n] = y;
          n++;
        end
      end
    end
  endtask

  // expected port activity, indexed by cycle
  bit want_write [CYCLES + 8];
  bit want_drop [CYCLES + 8];
  bit want_result [CYCLES + 8];
  logic [ADDR_W-1:0] want_addr [CYCLES + 8];
  logic [RECORD_W-1:0] want_record [CYCLES + 8];
  bit rst_at [CYCLES + 8];

  int errors;
  int records;
  int drops;
  int no_pairing;

  task automatic check(input bit condition, input string what, input int cycle);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  initial begin
    int next_start;
    int buffer;
    int bx;
    int pairing;
    logic [RECORD_W-1:0] record;
    logic [SUM_W-1:0] sum_value;
    bit ok;

    errors = 0;
    records = 0;
    drops = 0;
    no_pairing = 0;
    build_tables();
    check(pairing_x[0] == 0 && pairing_y[0] == 9, "pairing 0 is (0, 9)", 0);
    check(pairing_x[22] == 3 && pairing_y[22] == 11, "pairing 22 is (3, 11)", 0);
    check(pairing_x[44] == 11 && pairing_y[44] == 12, "pairing 44 is (11, 12)", 0);

    for (int c = 0; c < CYCLES + 8; c++) begin
      want_write[c] = 1'b0;
      want_drop[c] = 1'b0;
      want_result[c] = 1'b0;
      rst_at[c] = (c < 3) || (c >= 2000 && c < 2002);
    end

    rst = 1'b1;
    start = 1'b0;
    start_tag = '0;
    win_valid = 1'b0;
    win_pairing = '0;
    win_score = '0;
    store_index = '0;
    for (int b = 0; b < 2; b++) begin
      count[b] = '0;
      for (int k = 0; k < PAIRS; k++) begin
        mass[b][k] = '0;
      end
      for (int j = 0; j < LEAD_JETS; j++) begin
        lead[b][j] = '0;
      end
    end
    for (int e = 0; e < 4; e++) begin
      store_entry_ok[e] = 1'b0;
      store_entry_sum[e] = '0;
    end

    next_start = 5;
    buffer = 0;
    bx = 4080;
    for (int c = 0; c < CYCLES; c++) begin
      @(posedge clk);
      #1;
      rst = rst_at[c];
      start = 1'b0;
      win_valid = 1'($urandom_range(0, 1));
      win_pairing = PAIRING_W'($urandom);
      win_score = SCORE_W'($urandom);
      start_tag = TAG_W'($urandom);

      // A new event rewrites only the buffer and store entry that no event in
      // flight is still reading, as the jet path and the event store do.
      if (c == next_start) begin
        buffer = 1 - buffer;
        bx = (bx + (($urandom_range(0, 3) == 0) ? 5 : 1)) % 4096;
        pairing = $urandom_range(0, PAIRINGS - 1);
        ok = $urandom_range(0, 4) != 0;
        sum_value = SUM_W'($urandom);
        store_entry_ok[bx % 4] = ok;
        store_entry_sum[bx % 4] = sum_value;
        count[buffer] = COUNT_W'($urandom_range(0, 16));
        for (int k = 0; k < PAIRS; k++) begin
          mass[buffer][k] = M2_W'($urandom);
        end
        for (int j = 0; j < LEAD_JETS; j++) begin
          lead[buffer][j] = JET_W'({$urandom, $urandom});
        end

        start = 1'b1;
        start_tag = {1'(buffer), BX_W'(bx)};
        win_valid = $urandom_range(0, 5) != 0;
        win_pairing = win_valid ? PAIRING_W'(pairing) : PAIRING_W'($urandom);
        win_score = win_valid ? SCORE_W'($urandom_range(0, 1024)) : SCORE_W'($urandom);

        // the record by the table of the specification
        record = '0;
        for (int j = 0; j < LEAD_JETS; j++) begin
          record[36*j +: 36] = lead[buffer][j];
        end
        record[233:216] = sum_value;
        record[238:234] = count[buffer];
        if (win_valid) begin
          record[244:239] = win_pairing;
          record[245] = 1'b1;
          record[256:246] = win_score;
          record[280:257] = mass[buffer][pairing_x[pairing]];
          record[304:281] = mass[buffer][pairing_y[pairing]];
        end else begin
          no_pairing++;
        end
        record[331:320] = BX_W'(bx);
        record[383] = 1'b1;

        if (!rst_at[c] && !rst_at[c+1]) begin
          want_write[c + LATENCY - 1] = ok;
          want_drop[c + LATENCY - 1] = !ok;
          want_addr[c + LATENCY - 1] = ADDR_W'(bx);
          want_record[c + LATENCY - 1] = record;
          want_result[c + LATENCY] = ok && !rst_at[c + LATENCY - 1];
          want_record[c + LATENCY] = record;
        end
        next_start = c + (($urandom_range(0, 3) == 0) ? $urandom_range(10, 30) : $urandom_range(2, 4));
      end

      @(negedge clk);
      if (!rst_at[c]) begin
        check(mem_write === want_write[c], "mem_write", c);
        check(record_done === want_write[c], "record_done", c);
        check(record_drop === want_drop[c], "record_drop", c);
        if (want_write[c]) begin
          check(mem_addr === want_addr[c], "mem_addr", c);
          check(mem_data === want_record[c], $sformatf("mem_data %h, want %h", mem_data, want_record[c]), c);
        end
        if (want_drop[c]) begin
          check(drop_addr === want_addr[c], "drop_addr", c);
        end
      end
      check(res_valid === want_result[c], "res_valid", c);
      if (want_result[c]) begin
        check(res_data === want_record[c], $sformatf("res_data %h, want %h", res_data, want_record[c]), c);
        records++;
      end
      drops += int'(want_drop[c] && !rst_at[c]);
    end

    $display("%0d records, %0d drops, %0d events without a valid pairing", records, drops, no_pairing);
    if (errors != 0 || records < 100 || drops < 20) begin
      $fatal(1, "kt_record_tb: %0d mismatches, %0d records, %0d drops", errors, records, drops);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
