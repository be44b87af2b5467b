// Unit test of kt_bitonic_sorter against a stable sort by pt
module kt_bitonic_sorter_tb;
  import kt_pkg::*;

  localparam int SORT_TAG_W = TAG_W + COUNT_W;
  localparam int LATENCY = 5;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  in_valid = 1'b0;
  logic [SORT_TAG_W-1:0] in_tag = '0;
  logic [KEY_W-1:0]      in_keys [JETS];
  logic                  out_valid;
  logic [SORT_TAG_W-1:0] out_tag;
  logic [3:0]            out_index [LEAD_JETS];

  always #1 clk = ~clk;

  kt_bitonic_sorter #(.TAG_W(SORT_TAG_W)) dut (
    .clk      (clk),
    .rst      (rst),
    .test_en  (1'b0),
    .in_valid (in_valid),
    .in_tag   (in_tag),
    .in_keys  (in_keys),
    .out_valid(out_valid),
    .out_tag  (out_tag),
    .out_index(out_index)
  );

  // expected results in issue order
  typedef struct {
    logic [SORT_TAG_W-1:0] tag;
    logic [3:0]            index [LEAD_JETS];
  } expected_t;

  expected_t expected [$];
  int        issued [$];
  int        cycle = 0;
  int        errors = 0;
  int        checked = 0;

  // reference sort, ties to the lower index
  function automatic expected_t reference(input logic [PT_W-1:0] pt [JETS]);
    expected_t result;
    bit        taken [JETS];
    for (int i = 0; i < JETS; i++) begin
      taken[i] = 1'b0;
    end
    for (int rank = 0; rank < LEAD_JETS; rank++) begin
      int best;
      best = -1;
      for (int i = 0; i < JETS; i++) begin
        if (!taken[i] && (best < 0 || pt[i] > pt[best])) begin
          best = i;
        end
      end
      taken[best] = 1'b1;
      result.index[rank] = 4'(best);
    end
    return result;
  endfunction

  // stimulus, applied on the falling edge
  task automatic issue(input logic [PT_W-1:0] pt [JETS]);
    expected_t item;
    item = reference(pt);
    item.tag = SORT_TAG_W'($urandom);
    @(negedge clk);
    in_valid = 1'b1;
    in_tag = item.tag;
    for (int i = 0; i < JETS; i++) begin
      in_keys[i] = {pt[i], 4'(JETS - 1 - i)};
    end
    expected.push_back(item);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      for (int i = 0; i < JETS; i++) begin
        in_keys[i] = KEY_W'($urandom);
      end
    end
  endtask

  function automatic logic [PT_W-1:0] random_pt(input int levels);
    if (levels == 0) begin
      return PT_W'($urandom);
    end
    return PT_W'($urandom_range(levels - 1));
  endfunction

  // checker
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid) begin
      issued.push_back(cycle);
    end
    if (rst) begin
      expected.delete();
      issued.delete();
    end else if (out_valid) begin
      if (expected.size() == 0) begin
        $error("out_valid with nothing in flight at cycle %0d", cycle);
        errors++;
      end else begin
        expected_t item;
        int        latency;
        item = expected.pop_front();
        latency = cycle - issued.pop_front();
        if (latency != LATENCY) begin
          $error("latency %0d, expected %0d", latency, LATENCY);
          errors++;
        end
        if (out_tag !== item.tag) begin
          $error("tag %h, expected %h", out_tag, item.tag);
          errors++;
        end
        for (int rank = 0; rank < LEAD_JETS; rank++) begin
          if (out_index[rank] !== item.index[rank]) begin
            $error("rank %0d: index %0d, expected %0d", rank, out_index[rank], item.index[rank]);
            errors++;
          end
        end
        checked++;
      end
    end else if (issued.size() != 0 && cycle - issued[0] > LATENCY) begin
      $error("result missing for input of cycle %0d", issued[0]);
      errors++;
      void'(expected.pop_front());
      void'(issued.pop_front());
    end
  end

  initial begin
    logic [PT_W-1:0] pt [JETS];
    logic [PT_W-1:0] low;
    logic [PT_W-1:0] high;

    for (int i = 0; i < JETS; i++) begin
      in_keys[i] = '0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // every arrangement of two pt values, one per cycle
    for (int pattern = 0; pattern < (1 << JETS); pattern++) begin
      low = PT_W'($urandom_range(3));
      high = low + PT_W'($urandom_range(PT_W'(16383) - low, 1));
      for (int i = 0; i < JETS; i++) begin
        pt[i] = pattern[i] ? high : low;
      end
      issue(pt);
    end

    // few distinct values, with gaps between events
    for (int n = 0; n < 20000; n++) begin
      int levels;
      levels = $urandom_range(4, 1);
      for (int i = 0; i < JETS; i++) begin
        pt[i] = random_pt(levels);
      end
      issue(pt);
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(6, 1));
      end
    end

    // full range and edge values
    for (int n = 0; n < 5000; n++) begin
      for (int i = 0; i < JETS; i++) begin
        case ($urandom_range(3))
          0: pt[i] = '0;
          1: pt[i] = '1;
          default: pt[i] = random_pt(0);
        endcase
      end
      issue(pt);
    end

    // reset with events in flight
    for (int n = 0; n < 3; n++) begin
      for (int i = 0; i < JETS; i++) begin
        pt[i] = random_pt(0);
      end
      issue(pt);
    end
    idle(1);
    rst = 1'b1;
    idle(2);
    rst = 1'b0;
    idle(LATENCY + 2);
    for (int i = 0; i < JETS; i++) begin
      pt[i] = random_pt(2);
    end
    issue(pt);
    idle(LATENCY + 2);

    if (expected.size() != 0) begin
      $error("%0d results never came out", expected.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("checked %0d sorts", checked);
    $display("UNIT PASS");
    $finish;
  end

endmodule
