// Unit test of kt_track_sum against the track gate and sum rules
module kt_track_sum_tb;
  import kt_pkg::*;

  localparam int LATENCY = 4;
  localparam int SLOTS = 600;

  logic                   clk;
  logic                   rst;
  logic [255:0]           trk_data;
  logic                   beat_en;
  logic                   first;
  logic                   last;
  logic [1:0]             tag_in;
  logic signed [11:0]     vertex;
  config_t                cfg;
  logic                   sum_valid;
  logic [1:0]             sum_tag;
  logic [17:0]            sum;

  kt_track_sum dut (
    .clk      (clk),
    .rst      (rst),
    .test_en  (1'b0),
    .trk_data (trk_data),
    .beat_en  (beat_en),
    .first    (first),
    .last     (last),
    .tag_in   (tag_in),
    .vertex   (vertex),
    .cfg      (cfg),
    .sum_valid(sum_valid),
    .sum_tag  (sum_tag),
    .sum      (sum)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // one cycle of stimulus: the port word, and the decode for that beat,
  // which the testbench presents a cycle later like the event control does
  typedef struct {
    logic [255:0]       data;
    logic               beat_en;
    logic               first;
    logic               last;
    logic [1:0]         tag;
    logic signed [11:0] vertex;
    config_t            cfg;
    logic               rst;
  } cycle_t;

  typedef struct {
    int          due;
    logic [1:0]  tag;
    logic [17:0] sum;
  } expect_t;

  cycle_t  plan [$];
  expect_t expected [$];

  // Loop bounds of the generator are variables, which keeps Verilator from
  // unrolling them and makes its build several times faster.
  int slot_length;
  int tracks_per_beat;

  // reference, written from the gate rules
  function automatic int track_value(input logic [31:0] track, input int z, input config_t c);
    int pt;
    int z0;
    int quality;
    int diff;
    pt = int'(track[13:0]);
    z0 = int'(signed'(track[25:14]));
    quality = int'(track[29:26]);
    diff = z0 - z;
    if (diff < 0) begin
      diff = -diff;
    end
    if (track[30] && diff <= int'(c.z0_window) && quality >= int'(c.quality_min) && pt >= int'(c.pt_min)) begin
      return pt < int'(c.pt_clip) ? pt : int'(c.pt_clip);
    end
    return 0;
  endfunction

  function automatic config_t random_config();
    config_t c;
    c.z0_window = 12'($urandom_range(4) == 0 ? ($urandom_range(1) == 0 ? 0 : 4095) : $urandom_range(600));
    c.quality_min = 4'($urandom_range(4) == 0 ? ($urandom_range(1) == 0 ? 0 : 15) : $urandom_range(4));
    c.pt_min = 14'($urandom_range(4) == 0 ? ($urandom_range(1) == 0 ? 0 : 16383) : $urandom_range(64));
    c.pt_clip = 14'($urandom_range(4) == 0 ? ($urandom_range(1) == 0 ? 0 : 16383) : $urandom_range(2000));
    c.jet_threshold = 14'($urandom);
    return c;
  endfunction

  function automatic int clamp_z0(input int z0);
    if (z0 > 2047 || z0 < -2048) begin
      return $urandom_range(4095) - 2048;
    end
    return z0;
  endfunction

  // tracks near every edge of the gate
  function automatic logic [31:0] random_track(input int z, input config_t c);
    logic [31:0] track;
    int          z0;
    int          quality;
    int          pt;
    track = $urandom;
    case ($urandom_range(5))
      0: z0 = z + int'(c.z0_window);
      1: z0 = z - int'(c.z0_window);
      2: z0 = z + int'(c.z0_window) + 1;
      3: z0 = z - int'(c.z0_window) - 1;
      4: z0 = $urandom_range(1) == 0 ? 2047 : -2048;
      default: z0 = z + $urandom_range(2 * int'(c.z0_window) + 2) - int'(c.z0_window) - 1;
    endcase
    quality = int'(c.quality_min) + $urandom_range(2) - 1;
    case ($urandom_range(6))
      0: pt = int'(c.pt_min) - 1;
      1: pt = int'(c.pt_min);
      2: pt = int'(c.pt_clip) - 1;
      3: pt = int'(c.pt_clip) + 1;
      4: pt = $urandom_range(1) == 0 ? 0 : 16383;
      default: pt = $urandom_range(16383);
    endcase
    if (pt < 0 || pt > 16383) begin
      pt = $urandom_range(16383);
    end
    if (quality < 0 || quality > 15) begin
      quality = $urandom_range(15);
    end
    track[13:0] = 14'(pt);
    track[25:14] = 12'(clamp_z0(z0));
    track[29:26] = 4'(quality);
    track[30] = $urandom_range(9) != 0;
    return track;
  endfunction

  function automatic cycle_t idle_cycle();
    cycle_t entry;
    entry.data = 'x;
    entry.beat_en = 1'b0;
    entry.first = 1'b0;
    entry.last = 1'b0;
    entry.tag = 'x;
    entry.vertex = 'x;
    entry.cfg = 'x;
    entry.rst = 1'b0;
    return entry;
  endfunction

  // slot kinds
  typedef enum int {
    FULL,
    BROKEN,
    EMPTY,
    SATURATED,
    EXACT_MAX,
    EXACT_OVER,
    RESET_INSIDE,
    RESET_AFTER
  } kind_t;

  task automatic add_slot(input kind_t kind, input int slot);
    cycle_t             entry;
    logic signed [11:0] z;
    config_t            c;
    int                 total;
    int                 remaining;
    int                 beats;
    int                 base;
    expect_t            result;
    logic [31:0]        track;

    base = plan.size();
    z = 12'($urandom_range(4) == 0 ? ($urandom_range(1) == 0 ? 2047 : -2048) : $urandom_range(4095) - 2048);
    c = random_config();
    if (kind == SATURATED || kind == EXACT_MAX || kind == EXACT_OVER) begin
      c.z0_window = 12'd4095;
      c.quality_min = 4'd0;
      c.pt_min = 14'd0;
      c.pt_clip = 14'd16383;
    end
    remaining = kind == EXACT_MAX ? 262143 : 262144;
    beats = kind == EMPTY ? 0
          : kind == BROKEN ? 1 + $urandom_range(21)
          : kind == RESET_INSIDE ? 5 + $urandom_range(17)
          : 24;
    total = 0;

    for (int offset = 0; offset < slot_length; offset++) begin
      entry = idle_cycle();
      if (offset < beats) begin
        entry.beat_en = 1'b1;
        entry.first = offset == 0;
        entry.last = offset == 23;
        if (offset == 0) begin
          entry.tag = 2'(slot);
          entry.vertex = z;
          entry.cfg = c;
        end
        for (int t = 0; t < tracks_per_beat; t++) begin
          case (kind)
            SATURATED: begin
              track = $urandom;
              track[13:0] = 14'd16383;
              track[30] = 1'b1;
            end
            EXACT_MAX, EXACT_OVER: begin
              track = $urandom;
              track[13:0] = 14'(remaining > 16383 ? 16383 : remaining);
              track[30] = 1'b1;
              remaining = remaining - int'(track[13:0]);
            end
            default: track = random_track(int'(z), c);
          endcase
          entry.data[32*t +: 32] = track;
          total = total + track_value(track, int'(z), c);
        end
      end
      if (kind == RESET_INSIDE && (offset == beats || offset == beats + 1)) begin
        entry.rst = 1'b1;
      end
      if (kind == RESET_AFTER && offset == 24) begin
        entry.rst = 1'b1;
      end
      plan.push_back(entry);
    end

    if (beats == 24 && kind != RESET_AFTER) begin
      result.due = base + 23 + 1 + LATENCY;
      result.tag = 2'(slot);
      result.sum = total > 262143 ? 18'h3FFFF : 18'(total);
      expected.push_back(result);
    end
  endtask

  int cycle;
  int errors;
  int checked;

  task automatic check_output();
    expect_t head;
    if (expected.size() > 0 && expected[0].due == cycle) begin
      head = expected.pop_front();
      if (sum_valid !== 1'b1 || sum_tag !== head.tag || sum !== head.sum) begin
        errors++;
        $error("cycle %0d: got valid %b tag %0d sum %0d, expected tag %0d sum %0d",
               cycle, sum_valid, sum_tag, sum, head.tag, head.sum);
      end
      checked++;
    end else if (sum_valid !== 1'b0) begin
      errors++;
      $error("cycle %0d: unexpected sum_valid %b", cycle, sum_valid);
    end
  endtask

  initial begin
    kind_t kind;
    int    pick;

    errors = 0;
    checked = 0;
    slot_length = 25;
    tracks_per_beat = 8;

    add_slot(SATURATED, 0);
    add_slot(EXACT_MAX, 1);
    add_slot(EXACT_OVER, 2);
    add_slot(EMPTY, 3);
    add_slot(FULL, 4);
    add_slot(RESET_AFTER, 5);
    add_slot(FULL, 6);
    add_slot(RESET_INSIDE, 7);
    add_slot(FULL, 8);
    for (int slot = 9; slot < SLOTS; slot++) begin
      pick = $urandom_range(19);
      kind = pick < 14 ? FULL
           : pick < 16 ? BROKEN
           : pick < 17 ? EMPTY
           : pick < 18 ? SATURATED
           : pick < 19 ? RESET_AFTER
           : RESET_INSIDE;
      add_slot(kind, slot);
    end
    repeat (10) plan.push_back(idle_cycle());

    rst = 1'b1;
    trk_data = '0;
    beat_en = 1'b0;
    first = 1'b0;
    last = 1'b0;
    tag_in = '0;
    vertex = '0;
    cfg = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    cycle = -1;
    for (int i = 0; i < plan.size(); i++) begin
      @(negedge clk);
      cycle = i;
      check_output();
      rst = plan[i].rst;
      trk_data = plan[i].data;
      if (i > 0) begin
        beat_en = plan[i-1].beat_en;
        first = plan[i-1].first;
        last = plan[i-1].last;
        tag_in = plan[i-1].tag;
        vertex = plan[i-1].vertex;
        cfg = plan[i-1].cfg;
      end
    end

    if (expected.size() != 0) begin
      errors++;
      $error("%0d sums never came", expected.size());
    end
    if (errors != 0) begin
      $fatal(1, "kt_track_sum: %0d errors in %0d sums", errors, checked);
    end
    $display("kt_track_sum: %0d sums checked", checked);
    $display("UNIT PASS");
    $finish;
  end

endmodule
