// Checks the reference model against the hand-worked cases in tests/cases/
`timescale 1ns / 1ps

module kt_model_tb;

  import kt_pkg::*;
  import kt_model_pkg::*;

  string case_file;
  int errors;
  int checked;

  // current event of the case file
  string event_name;
  jet_frame_t candidates;
  track_frame_t tracks;
  logic signed [Z0_W-1:0] vertex;
  config_t cfg;
  int expect_sum;
  int expect_count;
  int expect_lead [LEAD_JETS];
  bit expect_pairing;
  int expect_pairing_valid;
  int expect_pairing_number;
  int expect_score;
  int expect_m2a;
  int expect_m2b;

  function automatic void fail(string text);
    $display("MODEL MISMATCH %s", text);
    errors++;
  endfunction

  task automatic clear_event(string name);
    event_name = name;
    candidates = '0;
    tracks = '0;
    vertex = '0;
    cfg = DEFAULT_CONFIG;
    expect_sum = -1;
    expect_count = -1;
    for (int i = 0; i < LEAD_JETS; i++) begin
      expect_lead[i] = -1;
    end
    expect_pairing = 1'b0;
  endtask

  task automatic check_event();
    lead_jets_t lead;
    record_t record;
    record = event_record(tracks, vertex, cfg, candidates, 12'd0);
    lead = leading_jets(candidates);
    if (expect_sum >= 0 && record[REC_SUM_LSB +: SUM_W] != SUM_W'(expect_sum)) begin
      fail($sformatf("%s: sum %0d, expected %0d", event_name, record[REC_SUM_LSB +: SUM_W], expect_sum));
    end
    if (expect_count >= 0 && record[REC_COUNT_LSB +: COUNT_W] != COUNT_W'(expect_count)) begin
      fail($sformatf("%s: count %0d, expected %0d", event_name, record[REC_COUNT_LSB +: COUNT_W], expect_count));
    end
    for (int i = 0; i < LEAD_JETS; i++) begin
      if (expect_lead[i] >= 0 && lead[i] !== candidates[expect_lead[i]]) begin
        fail($sformatf("%s: leading jet %0d is not candidate %0d", event_name, i, expect_lead[i]));
      end
      if (record[JET_W * i +: JET_W] !== lead[i]) begin
        fail($sformatf("%s: leading jet %0d misplaced in the record", event_name, i));
      end
    end
    if (expect_pairing) begin
      if (record[REC_PAIRING_VALID_BIT] != 1'(expect_pairing_valid)
          || record[REC_PAIRING_LSB +: PAIRING_W] != PAIRING_W'(expect_pairing_number)
          || record[REC_SCORE_LSB +: SCORE_W] != SCORE_W'(expect_score)
          || record[REC_M2A_LSB +: M2_W] != M2_W'(expect_m2a)
          || record[REC_M2B_LSB +: M2_W] != M2_W'(expect_m2b)) begin
        fail($sformatf("%s: %s", event_name, record_text(record)));
      end
    end
    if (record[REC_VALID_BIT] !== 1'b1 || record[319:305] !== '0 || record[382:332] !== '0) begin
      fail($sformatf("%s: fixed record bits", event_name));
    end
    checked++;
  endtask

  // The typed tables must agree with the package's constant functions.
  task automatic check_tables();
    for (int k = 0; k < PAIRS; k++) begin
      if (pair_first(k) != 3'(PAIR_JET_A[k]) || pair_second(k) != 3'(PAIR_JET_B[k])) begin
        fail($sformatf("pair %0d differs from kt_pkg", k));
      end
    end
    for (int p = 0; p < PAIRINGS; p++) begin
      if (pairing_first(p) != PAIR_W'(PAIRING_X[p]) || pairing_second(p) != PAIR_W'(PAIRING_Y[p])) begin
        fail($sformatf("pairing %0d differs from kt_pkg", p));
      end
    end
  endtask

  initial begin
    int fd;
    string line;
    string keyword;
    int a [8];
    bit in_event;

    errors = 0;
    checked = 0;
    in_event = 1'b0;
    clear_event("");
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/model_examples.txt";
    end
    check_tables();

    fd = $fopen(case_file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", case_file);
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      keyword = "";
      foreach (a[i]) begin
        a[i] = 0;
      end
      void'($sscanf(line, "%s %d %d %d %d %d %d %d", keyword, a[0], a[1], a[2], a[3], a[4], a[5], a[6]));
      if (keyword.len() == 0 || keyword[0] == "#") begin
        continue;
      end
      case (keyword)
        "m2": begin
          logic [M2_W-1:0] m2;
          m2 = pair_m2(make_jet(a[0], a[1], a[2], 1'b0), make_jet(a[3], a[4], a[5], 1'b0));
          if (m2 != M2_W'(a[6])) begin
            fail($sformatf("m2 %0d %0d %0d / %0d %0d %0d gives %0d, expected %0d",
                           a[0], a[1], a[2], a[3], a[4], a[5], m2, a[6]));
          end
          checked++;
        end
        "score": begin
          if (pairing_score(M2_W'(a[0]), M2_W'(a[1])) != SCORE_W'(a[2])) begin
            fail($sformatf("score %0d %0d gives %0d, expected %0d", a[0], a[1],
                           pairing_score(M2_W'(a[0]), M2_W'(a[1])), a[2]));
          end
          checked++;
        end
        "event": begin
          string name;
          void'($sscanf(line, "%s %s", keyword, name));
          clear_event(name);
          in_event = 1'b1;
        end
        "jet": candidates[a[0]] = make_jet(a[1], a[2], a[3], 1'(a[4]));
        "track": tracks[a[0]] = make_track(a[1], a[2], a[3], 1'(a[4]));
        "tracks_all": begin
          for (int i = 0; i < EVENT_TRACKS; i++) begin
            tracks[i] = make_track(a[0], a[1], a[2], 1'(a[3]));
          end
        end
        "vertex": vertex = Z0_W'(a[0]);
        "config": cfg = '{z0_window: Z0_W'(a[0]), quality_min: QUALITY_W'(a[1]), pt_min: PT_W'(a[2]),
                          pt_clip: PT_W'(a[3]), jet_threshold: PT_W'(a[4])};
        "sum": expect_sum = a[0];
        "count": expect_count = a[0];
        "lead": expect_lead[a[0]] = a[1];
        "pairing": begin
          expect_pairing = 1'b1;
          expect_pairing_valid = a[0];
          expect_pairing_number = a[1];
          expect_score = a[2];
          expect_m2a = a[3];
          expect_m2b = a[4];
        end
        "end": begin
          if (in_event) begin
            check_event();
          end
          in_event = 1'b0;
        end
        default: fail($sformatf("unknown line: %s", line));
      endcase
    end
    $fclose(fd);

    if (errors != 0 || checked == 0) begin
      $error("%0d of %0d model examples failed", errors, checked);
      $display("MODEL FAIL");
    end else begin
      $display("%0d model examples checked", checked);
      $display("MODEL PASS");
    end
    $finish;
  end

endmodule
