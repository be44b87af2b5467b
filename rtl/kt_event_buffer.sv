// Event buffer and readout port.
// Each record is written to six 256x64 SRAMs at bx[7:0], and a 256-bit
// slot-valid register marks the addresses written since the last core reset.
// A readout request reads all six SRAMs in one cycle into a 384-bit response
// buffer, which then shifts out word 0 first. A record write takes the SRAMs
// in its own cycle, and a waiting read goes in the next one. Each SRAM's
// clock is gated on its enable, and the slot-valid register's on the causes
// of its change.
module kt_event_buffer
  import kt_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic mem_write,
  input  logic [ADDR_W-1:0] mem_addr,
  input  logic [RECORD_W-1:0] mem_data,
  input  logic drop_clear,
  input  logic [ADDR_W-1:0] drop_addr,
  input  logic slot_clear,
  input  logic [ADDR_W-1:0] slot_clear_addr,

  input  logic rdo_req_valid,
  // Only bx[7:0] is used, and the requester checks the whole BX in the record.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BX_W-1:0] rdo_req_bx,
  // verilator lint_on UNUSEDSIGNAL
  output logic rdo_req_ready,
  output logic rdo_rsp_valid,
  input  logic rdo_rsp_ready,
  output logic rdo_rsp_last,
  output logic [WORD_W-1:0] rdo_rsp_data
);

  localparam int SLOTS = 2 ** ADDR_W;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_written;
  logic [SLOTS-1:0] slot_dropped;
  logic [SLOTS-1:0] slot_ended;
  logic slot_change;
  logic slot_clk;

  logic request_accept;
  logic request_clk;
  logic [ADDR_W-1:0] request_addr;
  logic read_pending;
  logic read_done;
  logic read_slot_valid;

  logic sram_enable;
  logic [ADDR_W-1:0] sram_addr;
  logic [WORD_W-1:0] read_word [WORDS];
  logic [RECORD_W-1:0] read_record;

  logic beat_taken;
  logic [2:0] beat;
  logic response_enable;
  logic response_clk;
  logic [RECORD_W-1:0] response;

  // Slot-valid register
  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      slot_written[a] = mem_write && mem_addr == ADDR_W'(a);
      slot_dropped[a] = drop_clear && drop_addr == ADDR_W'(a);
      slot_ended[a] = slot_clear && slot_clear_addr == ADDR_W'(a);
    end
  end

  // The register changes only on a write, a drop, a slot clear or the core
  // reset, so its clock passes only then.
  assign slot_change = mem_write || drop_clear || slot_clear || rst;

  kt_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (slot_change),
    .test_enable(test_en),
    .gated_clk  (slot_clk)
  );

  // A clear and a write never meet at one address in operation, because they
  // belong to events 256 crossings apart. The clear would win.
  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid | slot_written) & ~slot_dropped & ~slot_ended;
    end
  end

  // Request
  assign request_accept = rdo_req_valid && rdo_req_ready;

  kt_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_accept),
    .test_enable(test_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= rdo_req_bx[ADDR_W-1:0];
  end

  // SRAM access, write first
  assign sram_enable = mem_write || read_pending;
  assign sram_addr = mem_write ? mem_addr : request_addr;

  kt_sram_256x64 u_sram0 (
    .clk       (clk),
    .test_en   (test_en),
    .enable    (sram_enable),
    .write     (mem_write),
    .addr      (sram_addr),
    .write_data(mem_data[0*WORD_W +: WORD_W]),
    .read_data (read_word[0])
  );

  kt_sram_256x64 u_sram1 (
    .clk       (clk),
    .test_en   (test_en),
    .enable    (sram_enable),
    .write     (mem_write),
    .addr      (sram_addr),
    .write_data(mem_data[1*WORD_W +: WORD_W]),
    .read_data (read_word[1])
  );

  kt_sram_256x64 u_sram2 (
    .clk       (clk),
    .test_en   (test_en),
    .enable    (sram_enable),
    .write     (mem_write),
    .addr      (sram_addr),
    .write_data(mem_data[2*WORD_W +: WORD_W]),
    .read_data (read_word[2])
  );

  kt_sram_256x64 u_sram3 (
    .clk       (clk),
    .test_en   (test_en),
    .enable    (sram_enable),
    .write     (mem_write),
    .addr      (sram_addr),
    .write_data(mem_data[3*WORD_W +: WORD_W]),
    .read_data (read_word[3])
  );

  kt_sram_256x64 u_sram4 (
    .clk       (clk),
    .test_en   (test_en),
    .enable    (sram_enable),
    .write     (mem_write),
    .addr      (sram_addr),
    .write_data(mem_data[4*WORD_W +: WORD_W]),
    .read_data (read_word[4])
  );

  kt_sram_256x64 u_sram5 (
    .clk       (clk),
    .test_en   (test_en),
    .enable    (sram_enable),
    .write     (mem_write),
    .addr      (sram_addr),
    .write_data(mem_data[5*WORD_W +: WORD_W]),
    .read_data (read_word[5])
  );

  assign read_record = {read_word[5], read_word[4], read_word[3], read_word[2], read_word[1], read_word[0]};

  // Slot valid as seen by the read
  always_ff @(posedge clk) begin
    read_slot_valid <= slot_valid[request_addr];
  end

  // Readout control
  assign beat_taken = rdo_rsp_valid && rdo_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdo_req_ready <= 1'b0;
      read_pending <= 1'b0;
      read_done <= 1'b0;
      rdo_rsp_valid <= 1'b0;
      rdo_rsp_last <= 1'b0;
      beat <= '0;
    end else begin
      read_pending <= request_accept || (read_pending && mem_write);
      read_done <= read_pending && !mem_write;

      if (request_accept) begin
        rdo_req_ready <= 1'b0;
      end else if (!read_pending && !read_done && (!rdo_rsp_valid || (rdo_rsp_ready && rdo_rsp_last))) begin
        rdo_req_ready <= 1'b1;
      end

      if (read_done) begin
        rdo_rsp_valid <= 1'b1;
        rdo_rsp_last <= 1'b0;
        beat <= '0;
      end else if (beat_taken) begin
        rdo_rsp_valid <= !rdo_rsp_last;
        rdo_rsp_last <= beat == 3'(WORDS - 2);
        beat <= beat + 3'd1;
      end
    end
  end

  // Response buffer, word 0 on the port
  assign response_enable = read_done || beat_taken;

  kt_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_enable),
    .test_enable(test_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (read_done) begin
      response <= read_slot_valid ? read_record : '0;
    end else begin
      response <= {response[RECORD_W-1 -: WORD_W], response[RECORD_W-1:WORD_W]};
    end
  end

  assign rdo_rsp_data = response[WORD_W-1:0];

endmodule
