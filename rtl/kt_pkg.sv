// Kecapi-TRG formats, record layout and pair tables
package kt_pkg;

  // event framing
  localparam int SLOT_CYCLES = 25;
  localparam int TRACK_BEATS = 24;
  localparam int TRACKS_PER_BEAT = 8;
  localparam int JET_BEATS = 4;
  localparam int JETS_PER_BEAT = 4;
  localparam int JETS = 16;
  localparam int JET_START_LAST = 21;
  localparam int LEAD_JETS = 6;
  localparam int PAIRS = 15;
  localparam int PAIRINGS = 45;

  // field widths
  localparam int PT_W = 14;
  localparam int Z0_W = 12;
  localparam int QUALITY_W = 4;
  localparam int ETA_W = 10;
  localparam int PHI_W = 11;
  localparam int TRACK_W = 32;
  localparam int JET_W = 36;
  localparam int KEY_W = 18;
  localparam int ACC_W = 22;
  localparam int SUM_W = 18;
  localparam int COUNT_W = 5;
  localparam int DETA_W = 10;
  localparam int DPHI_W = 10;
  localparam int TABLE_INDEX_W = 7;
  localparam int COSH_W = 17;
  localparam int COS_W = 13;
  localparam int PTPROD_W = 28;
  localparam int M2_W = 24;
  localparam int M2_SHIFT = 14;
  localparam int SCORE_W = 11;
  localparam int PAIR_W = 4;
  localparam int PAIRING_W = 6;
  localparam int BX_W = 12;
  localparam int RECORD_W = 384;
  localparam int WORDS = 6;
  localparam int WORD_W = 64;
  localparam int ADDR_W = 8;

  // jet path tag: buffer select above the bunch-crossing number
  localparam int TAG_W = BX_W + 1;

  // track word
  localparam int TRK_PT_LSB = 0;
  localparam int TRK_Z0_LSB = 14;
  localparam int TRK_QUALITY_LSB = 26;
  localparam int TRK_VALID_BIT = 30;

  // jet word
  localparam int JET_PT_LSB = 0;
  localparam int JET_ETA_LSB = 14;
  localparam int JET_PHI_LSB = 24;
  localparam int JET_TAG_BIT = 35;

  // phi wrap, in units of pi/720
  localparam int PHI_HALF_TURN = 720;
  localparam int PHI_TURN = 1440;

  // record fields
  localparam int REC_JET_LSB = 0;
  localparam int REC_SUM_LSB = 216;
  localparam int REC_COUNT_LSB = 234;
  localparam int REC_PAIRING_LSB = 239;
  localparam int REC_PAIRING_VALID_BIT = 245;
  localparam int REC_SCORE_LSB = 246;
  localparam int REC_M2A_LSB = 257;
  localparam int REC_M2B_LSB = 281;
  localparam int REC_BX_LSB = 320;
  localparam int REC_VALID_BIT = 383;

  // APB register map (byte addresses)
  localparam logic [11:0] ADDR_Z0_WINDOW = 12'h000;
  localparam logic [11:0] ADDR_QUALITY_MIN = 12'h004;
  localparam logic [11:0] ADDR_PT_MIN = 12'h008;
  localparam logic [11:0] ADDR_PT_CLIP = 12'h00C;
  localparam logic [11:0] ADDR_JET_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_RECORD_COUNT = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h024;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h028;
  localparam logic [11:0] ADDR_REVISION = 12'h02C;

  // layout release, major in 15:8 and minor in 7:0
  localparam logic [15:0] REVISION = 16'h0200;

  // register defaults
  localparam logic [Z0_W-1:0] DEFAULT_Z0_WINDOW = 12'd200;
  localparam logic [QUALITY_W-1:0] DEFAULT_QUALITY_MIN = 4'd1;
  localparam logic [PT_W-1:0] DEFAULT_PT_MIN = 14'd8;
  localparam logic [PT_W-1:0] DEFAULT_PT_CLIP = 14'd400;
  localparam logic [PT_W-1:0] DEFAULT_JET_THRESHOLD = 14'd120;

  localparam int STATUS_W = 16;

  // configuration as the core uses it
  typedef struct packed {
    logic [Z0_W-1:0] z0_window;
    logic [QUALITY_W-1:0] quality_min;
    logic [PT_W-1:0] pt_min;
    logic [PT_W-1:0] pt_clip;
    logic [PT_W-1:0] jet_threshold;
  } config_t;

  localparam int CONFIG_W = $bits(config_t);

  localparam config_t DEFAULT_CONFIG = '{
    z0_window: DEFAULT_Z0_WINDOW,
    quality_min: DEFAULT_QUALITY_MIN,
    pt_min: DEFAULT_PT_MIN,
    pt_clip: DEFAULT_PT_CLIP,
    jet_threshold: DEFAULT_JET_THRESHOLD
  };

  // pair k joins leading jets pair_first(k) < pair_second(k), in lexicographic order
  function automatic logic [2:0] pair_first(input int k);
    int n;
    n = 0;
    for (int a = 0; a < LEAD_JETS; a++) begin
      for (int b = a + 1; b < LEAD_JETS; b++) begin
        if (n == k) begin
          return 3'(a);
        end
        n++;
      end
    end
    return 3'd0;
  endfunction

  function automatic logic [2:0] pair_second(input int k);
    int n;
    n = 0;
    for (int a = 0; a < LEAD_JETS; a++) begin
      for (int b = a + 1; b < LEAD_JETS; b++) begin
        if (n == k) begin
          return 3'(b);
        end
        n++;
      end
    end
    return 3'd0;
  endfunction

  // pairing p takes pairs pairing_first(p) < pairing_second(p) with no jet in common
  function automatic logic [PAIR_W-1:0] pairing_first(input int p);
    int n;
    n = 0;
    for (int x = 0; x < PAIRS; x++) begin
      for (int y = x + 1; y < PAIRS; y++) begin
        if (pair_first(x) != pair_first(y) && pair_first(x) != pair_second(y)
            && pair_second(x) != pair_first(y) && pair_second(x) != pair_second(y)) begin
          if (n == p) begin
            return PAIR_W'(x);
          end
          n++;
        end
      end
    end
    return '0;
  endfunction

  function automatic logic [PAIR_W-1:0] pairing_second(input int p);
    int n;
    n = 0;
    for (int x = 0; x < PAIRS; x++) begin
      for (int y = x + 1; y < PAIRS; y++) begin
        if (pair_first(x) != pair_first(y) && pair_first(x) != pair_second(y)
            && pair_second(x) != pair_first(y) && pair_second(x) != pair_second(y)) begin
          if (n == p) begin
            return PAIR_W'(y);
          end
          n++;
        end
      end
    end
    return '0;
  endfunction

  // carry-save tree sizing: rows left after each layer of 3:2 compressors
  function automatic int rows_at(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_for(input int rows);
    int level;
    level = 0;
    while (rows_at(rows, level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic int smallest(input int a, input int b, input int c);
    return a < b ? (a < c ? a : c) : (b < c ? b : c);
  endfunction

  function automatic int largest(input int a, input int b, input int c);
    return a > b ? (a > c ? a : c) : (b > c ? b : c);
  endfunction

  function automatic int middle(input int a, input int b, input int c);
    return a + b + c - smallest(a, b, c) - largest(a, b, c);
  endfunction

endpackage
