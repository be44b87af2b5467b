// Unit testbench of kt_event_buffer against a behavioural model of the store and the readout port
`timescale 1ns / 1ps

module kt_event_buffer_tb;
  import kt_pkg::*;

  localparam int SLOTS = 2 ** ADDR_W;
  localparam int RANDOM_CYCLES = 40000;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic rst;
  logic mem_write;
  logic [ADDR_W-1:0] mem_addr;
  logic [RECORD_W-1:0] mem_data;
  logic drop_clear;
  logic [ADDR_W-1:0] drop_addr;
  logic slot_clear;
  logic [ADDR_W-1:0] slot_clear_addr;
  logic rdo_req_valid;
  logic [BX_W-1:0] rdo_req_bx;
  logic rdo_req_ready;
  logic rdo_rsp_valid;
  logic rdo_rsp_ready;
  logic rdo_rsp_last;
  logic [WORD_W-1:0] rdo_rsp_data;

  kt_event_buffer dut (
    .clk            (clk),
    .rst            (rst),
    .test_en        (1'b0),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_data       (mem_data),
    .drop_clear     (drop_clear),
    .drop_addr      (drop_addr),
    .slot_clear     (slot_clear),
    .slot_clear_addr(slot_clear_addr),
    .rdo_req_valid  (rdo_req_valid),
    .rdo_req_bx     (rdo_req_bx),
    .rdo_req_ready  (rdo_req_ready),
    .rdo_rsp_valid  (rdo_rsp_valid),
    .rdo_rsp_ready  (rdo_rsp_ready),
    .rdo_rsp_last   (rdo_rsp_last),
    .rdo_rsp_data   (rdo_rsp_data)
  );

  // Model state
  typedef enum logic [1:0] {IDLE, PENDING, LOADING, RESPONDING} read_state_t;

  logic [RECORD_W-1:0] model_record [SLOTS];
  logic [SLOTS-1:0] model_valid;
  read_state_t read_state;
  logic [ADDR_W-1:0] read_addr;
  logic [RECORD_W-1:0] expected_record;
  int beat_index;
  logic expect_ready;
  logic expect_valid;
  logic model_live = 1'b0;
  logic [RECORD_W-1:0] last_response;
  logic response_steady = 1'b0;

  // Handshake events for the stimulus
  logic request_taken;
  logic response_done;

  // Coverage
  int responses = 0;
  int zero_responses = 0;
  int postponed_reads = 0;
  int same_address_collisions = 0;
  int stalled_beats = 0;
  int multi_updates = 0;
  int resets_in_response = 0;
  int early_requests = 0;
  int reads_then_write = 0;
  int reads_then_idle = 0;

  function automatic logic [RECORD_W-1:0] random_record();
    logic [RECORD_W-1:0] record;
    for (int i = 0; i < RECORD_W / 32; i++) begin
      record[32*i +: 32] = $urandom;
    end
    return record;
  endfunction

  // Model and checks, on the values before each edge
  always @(posedge clk) begin
    logic accept;
    logic taken;
    logic [SLOTS-1:0] set_mask;
    logic [SLOTS-1:0] clear_mask;

    if (model_live) begin
      // response buffer, loaded only at the edge after the read
      if (read_state == RESPONDING && beat_index == 0 && dut.response !== expected_record) begin
        $fatal(1, "t=%0t response buffer misloaded for address %0d: %h, expected %h", $time, read_addr,
               dut.response, expected_record);
      end
      if (response_steady && dut.response !== last_response) begin
        $fatal(1, "t=%0t response buffer misloaded: it changed with no read in the cycle before and no beat taken",
               $time);
      end

      if (rdo_req_ready !== expect_ready) begin
        $fatal(1, "t=%0t rdo_req_ready %b, expected %b", $time, rdo_req_ready, expect_ready);
      end
      if (rdo_rsp_valid !== expect_valid) begin
        $fatal(1, "t=%0t rdo_rsp_valid %b, expected %b", $time, rdo_rsp_valid, expect_valid);
      end
      if (expect_valid) begin
        if (rdo_rsp_last !== (beat_index == WORDS - 1)) begin
          $fatal(1, "t=%0t rdo_rsp_last %b on beat %0d", $time, rdo_rsp_last, beat_index);
        end
        if (rdo_rsp_data !== expected_record[WORD_W*beat_index +: WORD_W]) begin
          $fatal(1, "t=%0t beat %0d of address %0d: %h, expected %h", $time, beat_index, read_addr,
                 rdo_rsp_data, expected_record[WORD_W*beat_index +: WORD_W]);
        end
      end
      if (dut.slot_valid !== model_valid) begin
        $fatal(1, "t=%0t slot-valid register differs from the model", $time);
      end
    end

    last_response = dut.response;
    response_steady = 1'b0;
    request_taken = 1'b0;
    response_done = 1'b0;

    if (rst) begin
      if (read_state != IDLE) begin
        resets_in_response++;
      end
      model_valid = '0;
      read_state = IDLE;
      expect_ready = 1'b0;
      expect_valid = 1'b0;
      model_live = 1'b1;
    end else if (model_live) begin
      accept = rdo_req_valid && expect_ready;
      taken = expect_valid && rdo_rsp_ready;
      if (expect_valid && !rdo_rsp_ready) begin
        stalled_beats++;
      end
      response_steady = read_state != LOADING && !taken;

      // response beats
      if (read_state == RESPONDING && taken) begin
        if (beat_index == WORDS - 1) begin
          read_state = IDLE;
          response_done = 1'b1;
        end else begin
          beat_index++;
        end
      end
      if (read_state == LOADING) begin
        if (mem_write && mem_addr != read_addr) begin
          reads_then_write++;
        end else begin
          reads_then_idle++;
        end
        read_state = RESPONDING;
        beat_index = 0;
      end

      // the read, unless a record write takes the cycle
      if (read_state == PENDING) begin
        if (mem_write) begin
          postponed_reads++;
          if (mem_addr == read_addr) begin
            same_address_collisions++;
          end
        end else begin
          expected_record = model_valid[read_addr] ? model_record[read_addr] : '0;
          read_state = LOADING;
          responses++;
          if (!model_valid[read_addr]) begin
            zero_responses++;
          end
        end
      end

      if (accept) begin
        read_state = PENDING;
        read_addr = rdo_req_bx[ADDR_W-1:0];
        request_taken = 1'b1;
      end

      // store updates
      set_mask = '0;
      clear_mask = '0;
      if (mem_write) begin
        model_record[mem_addr] = mem_data;
        set_mask[mem_addr] = 1'b1;
      end
      if (drop_clear) begin
        clear_mask[drop_addr] = 1'b1;
      end
      if (slot_clear) begin
        clear_mask[slot_clear_addr] = 1'b1;
      end
      if (32'(mem_write) + 32'(drop_clear) + 32'(slot_clear) > 1) begin
        multi_updates++;
      end
      model_valid = (model_valid | set_mask) & ~clear_mask;

      expect_ready = !accept && read_state == IDLE;
      expect_valid = read_state == RESPONDING;
    end
  end

  // Stimulus
  logic [ADDR_W-1:0] pool [16];
  int write_percent;
  int clear_percent;
  int request_percent;
  int ready_percent;
  int collide_percent;

  function automatic logic [ADDR_W-1:0] pick_address();
    if ($urandom_range(99) < 70) begin
      return pool[$urandom_range(15)];
    end
    return ADDR_W'($urandom);
  endfunction

  task automatic drive_idle();
    mem_write = 1'b0;
    drop_clear = 1'b0;
    slot_clear = 1'b0;
    mem_addr = 'x;
    mem_data = 'x;
    drop_addr = 'x;
    slot_clear_addr = 'x;
  endtask

  // A record write to another address follows every read, so that the SRAM
  // output moves on from the record read and a late load of the response
  // buffer takes other data.
  task automatic follow_read();
    if (!rst && read_state == LOADING) begin
      mem_write = 1'b1;
      mem_addr = pick_address();
      if (mem_addr == read_addr) begin
        mem_addr = mem_addr + 8'd1;
      end
      mem_data = random_record();
    end
  endtask

  // One cycle of random traffic, driven after the falling edge
  task automatic random_cycle();
    drive_idle();

    if (request_taken) begin
      rdo_req_valid = 1'b0;
      rdo_req_bx = 'x;
    end
    if (!rdo_req_valid && read_state == IDLE && $urandom_range(99) < request_percent) begin
      rdo_req_valid = 1'b1;
      rdo_req_bx = {4'($urandom), pick_address()};
    end
    rdo_rsp_ready = $urandom_range(99) < ready_percent;

    // a write after the read, in the read cycle to the address being read, or at random
    if (read_state == LOADING) begin
      follow_read();
    end else if (request_taken && $urandom_range(99) < collide_percent) begin
      mem_write = 1'b1;
      mem_addr = read_addr;
      mem_data = random_record();
    end else if ($urandom_range(99) < write_percent) begin
      mem_write = 1'b1;
      mem_addr = pick_address();
      mem_data = random_record();
    end

    // clears at addresses other than the written one
    if ($urandom_range(99) < clear_percent) begin
      drop_clear = 1'b1;
      drop_addr = pick_address();
      if (mem_write && drop_addr == mem_addr) begin
        drop_addr = drop_addr + 8'd1;
      end
    end
    if ($urandom_range(99) < clear_percent) begin
      slot_clear = 1'b1;
      slot_clear_addr = pick_address();
      if (mem_write && slot_clear_addr == mem_addr) begin
        slot_clear_addr = slot_clear_addr - 8'd1;
      end
    end
  endtask

  task automatic reset_cycles(input int cycles);
    rst = 1'b1;
    drive_idle();
    repeat (cycles) begin
      @(negedge clk);
    end
    rst = 1'b0;
  endtask

  task automatic wait_response();
    while (!response_done) begin
      @(negedge clk);
      drive_idle();
      follow_read();
      rdo_rsp_ready = 1'b1;
      if (request_taken) begin
        rdo_req_valid = 1'b0;
      end
    end
  endtask

  initial begin
    int errors;
    for (int i = 0; i < 16; i++) begin
      pool[i] = ADDR_W'($urandom);
    end

    rst = 1'b1;
    drive_idle();
    rdo_req_valid = 1'b0;
    rdo_req_bx = 'x;
    rdo_rsp_ready = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end

    // request in the first cycle after the reset ends, nothing stored yet
    rst = 1'b0;
    rdo_req_valid = 1'b1;
    rdo_req_bx = 12'h345;
    early_requests++;
    wait_response();

    // fill every address, then read some back with full back-pressure mixes
    for (int a = 0; a < SLOTS; a++) begin
      @(negedge clk);
      drive_idle();
      mem_write = 1'b1;
      mem_addr = ADDR_W'(a);
      mem_data = random_record();
    end

    write_percent = 0;
    clear_percent = 0;
    request_percent = 60;
    ready_percent = 50;
    collide_percent = 0;
    repeat (400) begin
      @(negedge clk);
      random_cycle();
    end

    // reset while a response is held, then a request in the first cycle after it
    @(negedge clk);
    drive_idle();
    rdo_req_valid = 1'b0;
    rdo_rsp_ready = 1'b1;
    while (read_state != IDLE) begin
      @(negedge clk);
      drive_idle();
      follow_read();
    end
    rdo_req_valid = 1'b1;
    rdo_req_bx = {4'd0, pool[0]};
    rdo_rsp_ready = 1'b0;
    while (!expect_valid) begin
      @(negedge clk);
      drive_idle();
      follow_read();
      if (request_taken) begin
        rdo_req_valid = 1'b0;
      end
    end
    repeat (3) begin
      @(negedge clk);
    end
    reset_cycles(3);
    rdo_req_valid = 1'b1;
    rdo_req_bx = {4'd0, pool[0]};
    early_requests++;
    wait_response();

    // the written address is no longer valid; write it again and read it back
    @(negedge clk);
    drive_idle();
    mem_write = 1'b1;
    mem_addr = pool[0];
    mem_data = random_record();
    rdo_req_valid = 1'b1;
    rdo_req_bx = {4'd5, pool[0]};
    wait_response();

    // random traffic at several mixes
    for (int phase = 0; phase < 4; phase++) begin
      write_percent = 10 + 20 * phase;
      clear_percent = 5 + 5 * phase;
      request_percent = 30 + 20 * phase;
      ready_percent = 90 - 25 * phase;
      collide_percent = 40;
      for (int c = 0; c < RANDOM_CYCLES / 4; c++) begin
        @(negedge clk);
        if ($urandom_range(999) == 0) begin
          reset_cycles($urandom_range(1, 4));
          if (!rdo_req_valid && $urandom_range(1) == 1) begin
            rdo_req_valid = 1'b1;
            rdo_req_bx = {4'($urandom), pick_address()};
            early_requests++;
          end
        end else begin
          random_cycle();
        end
      end
    end

    @(negedge clk);
    drive_idle();
    rdo_req_valid = 1'b0;
    rdo_rsp_ready = 1'b1;
    repeat (20) begin
      @(negedge clk);
      drive_idle();
      follow_read();
    end

    $display("responses %0d (zero %0d), postponed reads %0d (same address %0d), stalled beats %0d",
             responses, zero_responses, postponed_reads, same_address_collisions, stalled_beats);
    $display("cycles with several store updates %0d, resets in a response %0d, requests right after reset %0d",
             multi_updates, resets_in_response, early_requests);
    $display("reads followed by a write to another address %0d, by none %0d", reads_then_write, reads_then_idle);

    errors = 0;
    if (responses < 1000 || zero_responses == 0 || zero_responses == responses) begin
      errors++;
    end
    if (same_address_collisions == 0 || postponed_reads == same_address_collisions) begin
      errors++;
    end
    if (stalled_beats == 0 || multi_updates == 0 || resets_in_response < 2 || early_requests < 3) begin
      errors++;
    end
    if (reads_then_write < 1000 || reads_then_idle != 0) begin
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "a test case was not reached");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
