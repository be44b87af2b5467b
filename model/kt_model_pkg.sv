// Reference model of the Kecapi-TRG event arithmetic and result record
package kt_model_pkg;

  import kt_pkg::*;
  import kt_tables_pkg::*;

  localparam int EVENT_TRACKS = TRACK_BEATS * TRACKS_PER_BEAT;
  localparam longint M2_MAX = (64'd1 << M2_W) - 1;
  localparam int SUM_MAX = (1 << SUM_W) - 1;

  typedef logic [TRACK_W-1:0] track_t;
  typedef logic [JET_W-1:0] jet_t;
  typedef logic [RECORD_W-1:0] record_t;
  typedef logic [EVENT_TRACKS-1:0][TRACK_W-1:0] track_frame_t;
  typedef logic [JETS-1:0][JET_W-1:0] jet_frame_t;
  typedef logic [LEAD_JETS-1:0][JET_W-1:0] lead_jets_t;
  typedef logic [PAIRS-1:0][M2_W-1:0] masses_t;

  typedef struct packed {
    logic valid;
    logic [PAIRING_W-1:0] pairing;
    logic [SCORE_W-1:0] score;
    logic [M2_W-1:0] m2a;
    logic [M2_W-1:0] m2b;
  } winner_t;

  // Pair and pairing tables as printed in the specification. They are typed
  // here rather than taken from kt_pkg so that the model checks the package.
  localparam int PAIR_JET_A [PAIRS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 3, 3, 4};
  localparam int PAIR_JET_B [PAIRS] = '{1, 2, 3, 4, 5, 2, 3, 4, 5, 3, 4, 5, 4, 5, 5};
  localparam int PAIRING_X [PAIRINGS] = '{
    0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3,
    4, 4, 4, 4, 4, 4, 5, 5, 5, 6, 6, 6, 7, 7, 7, 8, 8, 8, 9, 10, 11
  };
  localparam int PAIRING_Y [PAIRINGS] = '{
    9, 10, 11, 12, 13, 14, 6, 7, 8, 12, 13, 14, 5, 7, 8, 10, 11, 14, 5, 6, 8, 9, 11, 13,
    5, 6, 7, 9, 10, 12, 12, 13, 14, 10, 11, 14, 9, 11, 13, 9, 10, 12, 14, 13, 12
  };

  // track word fields
  function automatic logic [PT_W-1:0] track_pt(track_t word);
    return word[TRK_PT_LSB +: PT_W];
  endfunction

  function automatic logic signed [Z0_W-1:0] track_z0(track_t word);
    return $signed(word[TRK_Z0_LSB +: Z0_W]);
  endfunction

  function automatic logic [QUALITY_W-1:0] track_quality(track_t word);
    return word[TRK_QUALITY_LSB +: QUALITY_W];
  endfunction

  // jet word fields
  function automatic logic [PT_W-1:0] jet_pt(jet_t jet);
    return jet[JET_PT_LSB +: PT_W];
  endfunction

  function automatic logic signed [ETA_W-1:0] jet_eta(jet_t jet);
    return $signed(jet[JET_ETA_LSB +: ETA_W]);
  endfunction

  function automatic logic signed [PHI_W-1:0] jet_phi(jet_t jet);
    return $signed(jet[JET_PHI_LSB +: PHI_W]);
  endfunction

  function automatic jet_t make_jet(int pt, int eta, int phi, bit tag);
    jet_t jet;
    jet = '0;
    jet[JET_PT_LSB +: PT_W] = PT_W'(pt);
    jet[JET_ETA_LSB +: ETA_W] = ETA_W'(eta);
    jet[JET_PHI_LSB +: PHI_W] = PHI_W'(phi);
    jet[JET_TAG_BIT] = tag;
    return jet;
  endfunction

  function automatic track_t make_track(int pt, int z0, int quality, bit valid);
    track_t word;
    word = '0;
    word[TRK_PT_LSB +: PT_W] = PT_W'(pt);
    word[TRK_Z0_LSB +: Z0_W] = Z0_W'(z0);
    word[TRK_QUALITY_LSB +: QUALITY_W] = QUALITY_W'(quality);
    word[TRK_VALID_BIT] = valid;
    return word;
  endfunction

  // The functions that loop over a whole frame are marked no_inline_task, so
  // that Verilator compiles them once rather than at every call.

  // track gate
  function automatic bit track_selected(track_t word, logic signed [Z0_W-1:0] vertex, config_t cfg);
    int difference;
    int distance;
    difference = int'(track_z0(word)) - int'(vertex);
    distance = difference < 0 ? -difference : difference;
    return word[TRK_VALID_BIT] == 1'b1
        && distance <= int'(cfg.z0_window)
        && track_quality(word) >= cfg.quality_min
        && track_pt(word) >= cfg.pt_min;
  endfunction

  function automatic logic [SUM_W-1:0] track_sum(track_frame_t tracks, logic signed [Z0_W-1:0] vertex,
                                                 config_t cfg);
    /* verilator no_inline_task */
    int accumulator;
    accumulator = 0;
    for (int i = 0; i < EVENT_TRACKS; i++) begin
      if (track_selected(tracks[i], vertex, cfg)) begin
        accumulator += track_pt(tracks[i]) < cfg.pt_clip ? int'(track_pt(tracks[i])) : int'(cfg.pt_clip);
      end
    end
    return accumulator > SUM_MAX ? SUM_W'(SUM_MAX) : SUM_W'(accumulator);
  endfunction

  // jets
  function automatic logic [KEY_W-1:0] jet_key(jet_t jet, int index);
    return {jet_pt(jet), 4'(JETS - 1 - index)};
  endfunction

  function automatic logic [COUNT_W-1:0] count_over(jet_frame_t candidates, logic [PT_W-1:0] threshold);
    /* verilator no_inline_task */
    int count;
    count = 0;
    for (int i = 0; i < JETS; i++) begin
      if (jet_pt(candidates[i]) > threshold) begin
        count++;
      end
    end
    return COUNT_W'(count);
  endfunction

  // Selection by largest key. Keys are distinct, so any correct sort gives
  // the same six jets as the bitonic network.
  function automatic lead_jets_t leading_jets(jet_frame_t candidates);
    /* verilator no_inline_task */
    lead_jets_t lead;
    bit taken [JETS];
    for (int i = 0; i < JETS; i++) begin
      taken[i] = 1'b0;
    end
    for (int rank = 0; rank < LEAD_JETS; rank++) begin
      int best;
      best = -1;
      for (int i = 0; i < JETS; i++) begin
        if (!taken[i] && (best < 0 || jet_key(candidates[i], i) > jet_key(candidates[best], best))) begin
          best = i;
        end
      end
      taken[best] = 1'b1;
      lead[rank] = candidates[best];
    end
    return lead;
  endfunction

  // pair mass
  function automatic int delta_eta(jet_t a, jet_t b);
    int difference;
    difference = int'(jet_eta(a)) - int'(jet_eta(b));
    return difference < 0 ? -difference : difference;
  endfunction

  function automatic int delta_phi(jet_t a, jet_t b);
    int d;
    d = int'(jet_phi(a)) - int'(jet_phi(b));
    d = d < 0 ? -d : d;
    if (d >= PHI_TURN) begin
      d = d - PHI_TURN;
    end
    if (d > PHI_HALF_TURN) begin
      d = PHI_TURN - d;
    end
    return d;
  endfunction

  function automatic int angle_factor(int deta, int dphi);
    return int'(COSH_TABLE[deta >> 3]) - int'($signed(COS_TABLE[dphi >> 3]));
  endfunction

  function automatic logic [M2_W-1:0] pair_m2(jet_t a, jet_t b);
    longint product;
    product = longint'(jet_pt(a)) * longint'(jet_pt(b)) * longint'(angle_factor(delta_eta(a, b), delta_phi(a, b)));
    product = product >>> M2_SHIFT;
    return product > M2_MAX ? M2_W'(M2_MAX) : M2_W'(product);
  endfunction

  function automatic masses_t pair_masses(lead_jets_t lead);
    /* verilator no_inline_task */
    masses_t mass;
    for (int k = 0; k < PAIRS; k++) begin
      mass[k] = pair_m2(lead[PAIR_JET_A[k]], lead[PAIR_JET_B[k]]);
    end
    return mass;
  endfunction

  // pairing scan
  function automatic logic [SCORE_W-1:0] pairing_score(logic [M2_W-1:0] m2a, logic [M2_W-1:0] m2b);
    longint sum;
    longint difference;
    sum = longint'(m2a) + longint'(m2b);
    difference = m2a > m2b ? longint'(m2a) - longint'(m2b) : longint'(m2b) - longint'(m2a);
    return sum == 0 ? '0 : SCORE_W'((1024 * difference) / sum);
  endfunction

  function automatic bit pairing_present(lead_jets_t lead, int p);
    int jets [4];
    jets[0] = PAIR_JET_A[PAIRING_X[p]];
    jets[1] = PAIR_JET_B[PAIRING_X[p]];
    jets[2] = PAIR_JET_A[PAIRING_Y[p]];
    jets[3] = PAIR_JET_B[PAIRING_Y[p]];
    foreach (jets[i]) begin
      if (jet_pt(lead[jets[i]]) == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic winner_t pairing_winner(lead_jets_t lead, masses_t mass);
    /* verilator no_inline_task */
    winner_t winner;
    winner = '0;
    for (int p = 0; p < PAIRINGS; p++) begin
      logic [SCORE_W-1:0] score;
      if (pairing_present(lead, p)) begin
        score = pairing_score(mass[PAIRING_X[p]], mass[PAIRING_Y[p]]);
        if (!winner.valid || score < winner.score) begin
          winner.valid = 1'b1;
          winner.pairing = PAIRING_W'(p);
          winner.score = score;
          winner.m2a = mass[PAIRING_X[p]];
          winner.m2b = mass[PAIRING_Y[p]];
        end
      end
    end
    return winner;
  endfunction

  // result record
  function automatic record_t make_record(lead_jets_t lead, logic [SUM_W-1:0] sum, logic [COUNT_W-1:0] count,
                                          winner_t winner, logic [BX_W-1:0] bx);
    /* verilator no_inline_task */
    record_t record;
    record = '0;
    for (int i = 0; i < LEAD_JETS; i++) begin
      record[REC_JET_LSB + JET_W * i +: JET_W] = lead[i];
    end
    record[REC_SUM_LSB +: SUM_W] = sum;
    record[REC_COUNT_LSB +: COUNT_W] = count;
    if (winner.valid) begin
      record[REC_PAIRING_LSB +: PAIRING_W] = winner.pairing;
      record[REC_PAIRING_VALID_BIT] = 1'b1;
      record[REC_SCORE_LSB +: SCORE_W] = winner.score;
      record[REC_M2A_LSB +: M2_W] = winner.m2a;
      record[REC_M2B_LSB +: M2_W] = winner.m2b;
    end
    record[REC_BX_LSB +: BX_W] = bx;
    record[REC_VALID_BIT] = 1'b1;
    return record;
  endfunction

  function automatic record_t event_record(track_frame_t tracks, logic signed [Z0_W-1:0] vertex, config_t cfg,
                                           jet_frame_t candidates, logic [BX_W-1:0] bx);
    /* verilator no_inline_task */
    lead_jets_t lead;
    masses_t mass;
    lead = leading_jets(candidates);
    mass = pair_masses(lead);
    return make_record(lead, track_sum(tracks, vertex, cfg), count_over(candidates, cfg.jet_threshold),
                       pairing_winner(lead, mass), bx);
  endfunction

  function automatic logic [BX_W-1:0] record_bx(record_t record);
    return record[REC_BX_LSB +: BX_W];
  endfunction

  // readable summary for mismatch reports
  function automatic string record_text(record_t record);
    /* verilator no_inline_task */
    string text;
    text = $sformatf("valid %0d bx %0d sum %0d count %0d pairing %0d/%0d score %0d m2 %0d %0d lead pt",
                     record[REC_VALID_BIT], record[REC_BX_LSB +: BX_W], record[REC_SUM_LSB +: SUM_W],
                     record[REC_COUNT_LSB +: COUNT_W], record[REC_PAIRING_VALID_BIT],
                     record[REC_PAIRING_LSB +: PAIRING_W], record[REC_SCORE_LSB +: SCORE_W],
                     record[REC_M2A_LSB +: M2_W], record[REC_M2B_LSB +: M2_W]);
    for (int i = 0; i < LEAD_JETS; i++) begin
      text = {text, $sformatf(" %0d", jet_pt(record[REC_JET_LSB + JET_W * i +: JET_W]))};
    end
    return text;
  endfunction

endpackage
