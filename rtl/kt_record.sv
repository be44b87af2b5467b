// Result record assembly and result port.
// We register the pairing winner with its two pair numbers, then read the winning
// masses, the count and the event store entry, and in the third cycle load the
// output register while the same record is written to the event buffer. An event
// that fails the store check leaves no record and clears its SRAM slot instead.
module kt_record
  import kt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 start,
  input  logic [TAG_W-1:0]     start_tag,
  input  logic                 win_valid,
  input  logic [PAIRING_W-1:0] win_pairing,
  input  logic [SCORE_W-1:0]   win_score,
  input  logic [M2_W-1:0]      mass [2][PAIRS],
  input  logic [JET_W-1:0]     lead [2][LEAD_JETS],
  input  logic [COUNT_W-1:0]   count [2],

  output logic [1:0]           store_index,
  input  logic                 store_ok,
  input  logic [SUM_W-1:0]     store_sum,

  output logic                 res_valid,
  output logic [RECORD_W-1:0]  res_data,

  output logic                 mem_write,
  output logic [ADDR_W-1:0]    mem_addr,
  output logic [RECORD_W-1:0]  mem_data,

  output logic                 record_done,
  output logic                 record_drop,
  output logic [ADDR_W-1:0]    drop_addr
);

  localparam int PAIRING_CODES = 2 ** PAIRING_W;

  function automatic logic [PAIRING_CODES*PAIR_W-1:0] pair_table(input bit second);
    logic [PAIRING_CODES*PAIR_W-1:0] table_bits;
    table_bits = '0;
    for (int p = 0; p < PAIRINGS; p++) begin
      table_bits[p*PAIR_W +: PAIR_W] = second ? pairing_second(p) : pairing_first(p);
    end
    return table_bits;
  endfunction

  localparam logic [PAIRING_CODES*PAIR_W-1:0] FIRST_PAIR = pair_table(1'b0);
  localparam logic [PAIRING_CODES*PAIR_W-1:0] SECOND_PAIR = pair_table(1'b1);

  // winner
  logic winner_valid_q;
  logic [TAG_W-1:0] winner_tag_q;
  logic winner_found_q;
  logic [PAIRING_W-1:0] winner_pairing_q;
  logic [SCORE_W-1:0] winner_score_q;
  logic [PAIR_W-1:0] winner_pair_a_q;
  logic [PAIR_W-1:0] winner_pair_b_q;
  logic winner_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      winner_valid_q <= 1'b0;
    end else begin
      winner_valid_q <= start;
    end
  end

  kt_clock_gate u_winner_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_en),
    .gated_clk  (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    winner_tag_q <= start_tag;
    winner_found_q <= win_valid;
    winner_pairing_q <= win_valid ? win_pairing : '0;
    winner_score_q <= win_valid ? win_score : '0;
    winner_pair_a_q <= FIRST_PAIR[win_pairing*PAIR_W +: PAIR_W];
    winner_pair_b_q <= SECOND_PAIR[win_pairing*PAIR_W +: PAIR_W];
  end

  // fields
  function automatic logic [M2_W-1:0] winning_mass(input logic buffer, input logic [PAIR_W-1:0] pair);
    logic [M2_W-1:0] value;
    value = '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (pair == PAIR_W'(k)) begin
        value = mass[buffer][k];
      end
    end
    return value;
  endfunction

  logic winner_buffer;

  assign winner_buffer = winner_tag_q[TAG_W-1];
  assign store_index = winner_tag_q[1:0];

  logic fields_write_q;
  logic fields_drop_q;
  logic fields_buffer_q;
  logic [BX_W-1:0] fields_bx_q;
  logic [SUM_W-1:0] fields_sum_q;
  logic [COUNT_W-1:0] fields_count_q;
  logic fields_found_q;
  logic [PAIRING_W-1:0] fields_pairing_q;
  logic [SCORE_W-1:0] fields_score_q;
  logic [M2_W-1:0] fields_m2a_q;
  logic [M2_W-1:0] fields_m2b_q;
  logic fields_clk;

  // The store check is resolved before the register, so the SRAM write enable
  // leaves a flop. It fans out to all six macros and the slot-valid decode.
  always_ff @(posedge clk) begin
    if (rst) begin
      fields_write_q <= 1'b0;
      fields_drop_q <= 1'b0;
    end else begin
      fields_write_q <= winner_valid_q & store_ok;
      fields_drop_q <= winner_valid_q & ~store_ok;
    end
  end

  kt_clock_gate u_fields_gate (
    .clk        (clk),
    .enable     (winner_valid_q),
    .test_enable(test_en),
    .gated_clk  (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    fields_buffer_q <= winner_buffer;
    fields_bx_q <= winner_tag_q[BX_W-1:0];
    fields_sum_q <= store_sum;
    fields_count_q <= count[winner_buffer];
    fields_found_q <= winner_found_q;
    fields_pairing_q <= winner_pairing_q;
    fields_score_q <= winner_score_q;
    fields_m2a_q <= winner_found_q ? winning_mass(winner_buffer, winner_pair_a_q) : '0;
    fields_m2b_q <= winner_found_q ? winning_mass(winner_buffer, winner_pair_b_q) : '0;
  end

  // record
  // The leading jets skip the field register and are read from the jet-path buffer
  // in this cycle. That buffer is rewritten only by the next-but-one accepted jet
  // frame, well after the last record cycle.
  localparam int PAYLOAD_W = REC_M2B_LSB + M2_W;

  logic [PAYLOAD_W-1:0] payload;

  always_comb begin
    for (int i = 0; i < LEAD_JETS; i++) begin
      payload[REC_JET_LSB + JET_W*i +: JET_W] = lead[fields_buffer_q][i];
    end
    payload[REC_SUM_LSB +: SUM_W] = fields_sum_q;
    payload[REC_COUNT_LSB +: COUNT_W] = fields_count_q;
    payload[REC_PAIRING_LSB +: PAIRING_W] = fields_pairing_q;
    payload[REC_PAIRING_VALID_BIT] = fields_found_q;
    payload[REC_SCORE_LSB +: SCORE_W] = fields_score_q;
    payload[REC_M2A_LSB +: M2_W] = fields_m2a_q;
    payload[REC_M2B_LSB +: M2_W] = fields_m2b_q;
  end

  function automatic logic [RECORD_W-1:0] record_word(input logic [PAYLOAD_W-1:0] payload_bits,
                                                      input logic [BX_W-1:0] bx);
    logic [RECORD_W-1:0] word;
    word = '0;
    word[PAYLOAD_W-1:0] = payload_bits;
    word[REC_BX_LSB +: BX_W] = bx;
    word[REC_VALID_BIT] = 1'b1;
    return word;
  endfunction

  assign mem_write = fields_write_q;
  assign mem_addr = fields_bx_q[ADDR_W-1:0];
  assign mem_data = record_word(payload, fields_bx_q);
  assign record_done = mem_write;
  assign record_drop = fields_drop_q;
  assign drop_addr = fields_bx_q[ADDR_W-1:0];

  // result port
  // Only the payload and BX are registered. The zero fields and the valid bit
  // are constants on the port, and res_data is only defined with res_valid.
  logic [PAYLOAD_W-1:0] result_payload_q;
  logic [BX_W-1:0] result_bx_q;
  logic result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= mem_write;
    end
  end

  kt_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (mem_write),
    .test_enable(test_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_payload_q <= payload;
    result_bx_q <= fields_bx_q;
  end

  assign res_data = record_word(result_payload_q, result_bx_q);

endmodule
