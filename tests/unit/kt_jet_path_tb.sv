// Unit test of the jet path: capture, sorter and gather from beats to leading jets
module kt_jet_path_tb;
  import kt_pkg::*;

  localparam int SORT_TAG_W = TAG_W + COUNT_W;
  localparam int SORT_LATENCY = 5;
  localparam int EVENTS = 3000;

  // The candidate buffer is rewritten by the next frame's first beat, which
  // must come after the gather. The event control keeps accepted starts 25
  // cycles apart, and here we go down to the least spacing that works.
  localparam int MIN_START_SPACING = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // port side, applied on the falling edge
  logic                           jet_valid = 1'b0;
  logic [JETS_PER_BEAT*JET_W-1:0] jet_data = '0;

  // Event control outputs for the beat at the port. The testbench registers
  // them, so they line up with the jet input register as the real decode does.
  typedef struct packed {
    logic             beat_en;
    logic [1:0]       beat;
    logic             last;
    logic [TAG_W-1:0] tag;
    logic [PT_W-1:0]  threshold;
  } control_t;

  control_t port_control = '0;
  control_t control_q;

  always @(posedge clk) begin
    control_q <= port_control;
  end

  // jet path
  logic               keys_valid;
  logic [TAG_W-1:0]   keys_tag;
  logic [COUNT_W-1:0] keys_count;
  logic [KEY_W-1:0]   keys [JETS];
  logic [JET_W-1:0]   cand [JETS];

  logic                  sort_valid;
  logic [SORT_TAG_W-1:0] sort_tag;
  logic [3:0]            sort_index [LEAD_JETS];

  logic               lead_valid;
  logic [TAG_W-1:0]   lead_tag;
  logic [JET_W-1:0]   lead [2][LEAD_JETS];
  logic [COUNT_W-1:0] count [2];

  kt_jet_capture u_capture (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .jet_valid (jet_valid),
    .jet_data  (jet_data),
    .beat_en   (control_q.beat_en),
    .beat      (control_q.beat),
    .last      (control_q.last),
    .tag_in    (control_q.tag),
    .threshold (control_q.threshold),
    .keys_valid(keys_valid),
    .keys_tag  (keys_tag),
    .keys_count(keys_count),
    .keys      (keys),
    .cand      (cand)
  );

  kt_bitonic_sorter #(.TAG_W(SORT_TAG_W)) u_sorter (
    .clk      (clk),
    .rst      (rst),
    .test_en  (1'b0),
    .in_valid (keys_valid),
    .in_tag   ({keys_count, keys_tag}),
    .in_keys  (keys),
    .out_valid(sort_valid),
    .out_tag  (sort_tag),
    .out_index(sort_index)
  );

  kt_jet_gather u_gather (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .in_valid  (sort_valid),
    .in_tag    (sort_tag[TAG_W-1:0]),
    .in_count  (sort_tag[SORT_TAG_W-1:TAG_W]),
    .in_index  (sort_index),
    .cand      (cand),
    .lead_valid(lead_valid),
    .lead_tag  (lead_tag),
    .lead      (lead),
    .count     (count)
  );

  // reference
  typedef struct {
    logic [TAG_W-1:0]   tag;
    logic [JET_W-1:0]   words [JETS];
    logic [JET_W-1:0]   lead [LEAD_JETS];
    logic [COUNT_W-1:0] count;
  } event_t;

  function automatic logic [PT_W-1:0] pt_of(input logic [JET_W-1:0] word);
    return word[JET_PT_LSB +: PT_W];
  endfunction

  function automatic void reference(inout event_t item, input logic [PT_W-1:0] threshold);
    bit taken [JETS];
    item.count = '0;
    for (int i = 0; i < JETS; i++) begin
      taken[i] = 1'b0;
      if (pt_of(item.words[i]) > threshold) begin
        item.count++;
      end
    end
    for (int rank = 0; rank < LEAD_JETS; rank++) begin
      int best;
      best = -1;
      for (int i = 0; i < JETS; i++) begin
        if (!taken[i] && (best < 0 || pt_of(item.words[i]) > pt_of(item.words[best]))) begin
          best = i;
        end
      end
      taken[best] = 1'b1;
      item.lead[rank] = item.words[best];
    end
  endfunction

  // checker
  event_t sent [$];
  event_t sorting [$];
  int     sort_cycles [$];
  int     cycle = 0;
  int     errors = 0;
  int     gathered = 0;

  logic [JET_W-1:0]   lead_seen [2][LEAD_JETS];
  logic [COUNT_W-1:0] count_seen [2];
  bit                 buffer_seen [2] = '{1'b0, 1'b0};
  bit                 cand_check = 1'b0;
  event_t             cand_item;

  task automatic fail(input string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      sorting.delete();
      sort_cycles.delete();
    end

    // buffer contents the cycle after the last beat
    cand_check <= 1'b0;
    if (cand_check) begin
      for (int i = 0; i < JETS; i++) begin
        if (cand[i] !== cand_item.words[i]) begin
          fail($sformatf("cand[%0d] %h, expected %h", i, cand[i], cand_item.words[i]));
        end
      end
    end

    // keys in the cycle of the last beat
    if (keys_valid) begin
      if (sent.size() == 0) begin
        fail("keys_valid without a frame");
      end else begin
        event_t item;
        item = sent.pop_front();
        if (keys_tag !== item.tag) begin
          fail($sformatf("keys_tag %h, expected %h", keys_tag, item.tag));
        end
        if (keys_count !== item.count) begin
          fail($sformatf("keys_count %0d, expected %0d", keys_count, item.count));
        end
        for (int i = 0; i < JETS; i++) begin
          if (keys[i] !== {pt_of(item.words[i]), 4'(JETS - 1 - i)}) begin
            fail($sformatf("key %0d is %h", i, keys[i]));
          end
        end
        sorting.push_back(item);
        sort_cycles.push_back(cycle);
        cand_item <= item;
        cand_check <= 1'b1;
      end
    end

    // leading jets one cycle after the sort
    if (lead_valid) begin
      if (sorting.size() == 0) begin
        fail("lead_valid without keys");
      end else begin
        event_t item;
        int     written;
        item = sorting.pop_front();
        written = int'(item.tag[TAG_W-1]);
        if (cycle - sort_cycles.pop_front() != SORT_LATENCY + 1) begin
          fail("lead_valid not 6 cycles after keys_valid");
        end
        if (lead_tag !== item.tag) begin
          fail($sformatf("lead_tag %h, expected %h", lead_tag, item.tag));
        end
        if (count[written] !== item.count) begin
          fail($sformatf("count %0d, expected %0d", count[written], item.count));
        end
        for (int rank = 0; rank < LEAD_JETS; rank++) begin
          if (lead[written][rank] !== item.lead[rank]) begin
            fail($sformatf("lead %0d: %h, expected %h", rank, lead[written][rank], item.lead[rank]));
          end
        end
        if (buffer_seen[1-written]) begin
          for (int rank = 0; rank < LEAD_JETS; rank++) begin
            if (lead[1-written][rank] !== lead_seen[1-written][rank]) begin
              fail($sformatf("lead %0d of the other buffer changed", rank));
            end
          end
          if (count[1-written] !== count_seen[1-written]) begin
            fail("count of the other buffer changed");
          end
        end
        lead_seen[written] = item.lead;
        count_seen[written] = item.count;
        buffer_seen[written] = 1'b1;
        gathered++;
      end
    end else if (sort_cycles.size() != 0 && cycle - sort_cycles[0] > SORT_LATENCY + 1) begin
      fail("leading jets missing");
      void'(sorting.pop_front());
      void'(sort_cycles.pop_front());
    end
  end

  // stimulus
  logic            next_buffer = 1'b0;
  logic [BX_W-1:0] bx = '0;
  int              tick = 0;
  int              last_start = -100;

  function automatic logic [JET_W-1:0] random_word(input int mode, input logic [PT_W-1:0] level);
    logic [JET_W-1:0] word;
    word = JET_W'({$urandom, $urandom});
    case (mode)
      0: word[JET_PT_LSB +: PT_W] = PT_W'($urandom);
      1: word[JET_PT_LSB +: PT_W] = PT_W'($urandom_range(3));
      2: word[JET_PT_LSB +: PT_W] = ($urandom_range(3) == 0) ? PT_W'($urandom) : '0;
      3: word[JET_PT_LSB +: PT_W] = level;
      default: word[JET_PT_LSB +: PT_W] = ($urandom_range(1) == 0) ? '1 : level;
    endcase
    return word;
  endfunction

  // A cycle with no accepted beat, sometimes with a rejected beat at the port.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      tick++;
      jet_valid = ($urandom_range(7) == 0);
      jet_data = (JETS_PER_BEAT*JET_W)'({5{$urandom}});
      port_control = '{beat_en: 1'b0, beat: 2'($urandom), last: 1'b0,
                       tag: TAG_W'($urandom), threshold: PT_W'($urandom)};
    end
  endtask

  // One accepted frame, which breaks at beat broken_at if that is below JET_BEATS.
  task automatic frame(input int broken_at);
    event_t          item;
    int              mode;
    logic [PT_W-1:0] level;
    logic [PT_W-1:0] threshold;

    mode = $urandom_range(4);
    level = PT_W'($urandom);
    for (int i = 0; i < JETS; i++) begin
      item.words[i] = random_word(mode, level);
    end
    case ($urandom_range(4))
      0: threshold = '0;
      1: threshold = '1;
      2: threshold = pt_of(item.words[$urandom_range(JETS - 1)]);
      default: threshold = PT_W'($urandom);
    endcase
    bx = bx + BX_W'($urandom_range(3, 1));
    item.tag = {next_buffer, bx};
    next_buffer = ~next_buffer;
    reference(item, threshold);

    if (tick + 1 - last_start < MIN_START_SPACING) begin
      idle(MIN_START_SPACING - (tick + 1 - last_start));
    end
    last_start = tick + 1;

    for (int k = 0; k < JET_BEATS; k++) begin
      @(negedge clk);
      tick++;
      if (k == broken_at) begin
        jet_valid = 1'($urandom_range(1));
        jet_data = (JETS_PER_BEAT*JET_W)'({5{$urandom}});
        port_control = '{beat_en: 1'b0, beat: 2'(k), last: 1'b0, tag: item.tag, threshold: threshold};
        break;
      end
      jet_valid = 1'b1;
      for (int j = 0; j < JETS_PER_BEAT; j++) begin
        jet_data[j*JET_W +: JET_W] = item.words[k*JETS_PER_BEAT+j];
      end
      port_control = '{beat_en: 1'b1, beat: 2'(k), last: k == JET_BEATS - 1,
                       tag: item.tag, threshold: threshold};
    end
    if (broken_at >= JET_BEATS) begin
      sent.push_back(item);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    idle(2);

    for (int n = 0; n < EVENTS; n++) begin
      int broken_at;
      int spacing;
      broken_at = ($urandom_range(9) == 0) ? $urandom_range(JET_BEATS - 1, 1) : JET_BEATS;
      frame(broken_at);

      // mostly slot spacing, sometimes as close as the buffer allows
      case ($urandom_range(3))
        0: spacing = 0;
        1: spacing = $urandom_range(8);
        default: spacing = $urandom_range(30, 21);
      endcase
      idle(spacing);
    end
    idle(SORT_LATENCY + 4);

    // reset with an event in the sorter
    frame(JET_BEATS);
    idle(2);
    rst = 1'b1;
    idle(2);
    rst = 1'b0;
    idle(SORT_LATENCY + 4);

    if (sent.size() != 0 || sorting.size() != 0) begin
      fail("events still in flight at the end");
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("checked %0d events", gathered);
    $display("UNIT PASS");
    $finish;
  end

endmodule
