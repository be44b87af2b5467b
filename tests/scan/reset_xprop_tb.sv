// Reset from an unknown start on the routed netlist, with the streams idle
`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam int RESET_CYCLES = 100;
  localparam int SETTLE_CYCLES = 10;
  localparam int CHECK_CYCLES = 200;
  localparam int CONTROL_OUTPUTS = 6;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic res_valid;
  logic [383:0] res_data;
  logic rdo_req_ready;
  logic rdo_rsp_valid;
  logic rdo_rsp_last;
  logic [63:0] rdo_rsp_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  // Functional clocks: clk at 1 GHz, pclk at 100 MHz
  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Idle inputs carry unknown data, so that a control output which follows
  // data without its valid or select shows up as well.
  kecapi_trg dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'b0),
    .scan_out     (scan_out),
    .trk_valid    (1'b0),
    .trk_sof      (1'b0),
    .trk_data     ('x),
    .vtx_valid    (1'b0),
    .vtx_z0       ('x),
    .jet_valid    (1'b0),
    .jet_sof      (1'b0),
    .jet_data     ('x),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .rdo_req_valid(1'b0),
    .rdo_req_ready(rdo_req_ready),
    .rdo_req_bx   ('x),
    .rdo_rsp_valid(rdo_rsp_valid),
    .rdo_rsp_ready(1'b0),
    .rdo_rsp_last (rdo_rsp_last),
    .rdo_rsp_data (rdo_rsp_data),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('x),
    .apb_pwdata   ('x),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  wire [CONTROL_OUTPUTS-1:0] control = {res_valid, rdo_req_ready, rdo_rsp_valid, rdo_rsp_last, apb_pready, apb_pslverr};
  string control_names [CONTROL_OUTPUTS] = '{"res_valid", "rdo_req_ready", "rdo_rsp_valid", "rdo_rsp_last",
                                             "apb_pready", "apb_pslverr"};

  localparam int DATA_BITS = 384 + 64 + 32 + 16;
  wire [DATA_BITS-1:0] data = {res_data, rdo_rsp_data, apb_prdata, scan_out};

  function automatic int unknown_bits(logic [DATA_BITS-1:0] value);
    int count;
    count = 0;
    for (int index = 0; index < DATA_BITS; index++) begin
      count += $isunknown(value[index]) ? 1 : 0;
    end
    return count;
  endfunction

  int unknown_cycles [CONTROL_OUTPUTS];
  int first_unknown [CONTROL_OUTPUTS];
  int unknown_at_start;
  int data_unknown_most;
  int data_unknown_last;
  int failures;

  initial begin
    for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++) begin
      unknown_cycles[output_index] = 0;
      first_unknown[output_index] = -1;
    end
    data_unknown_most = 0;

    // Both resets from time zero. A control output that is already known
    // here would not show whether reset reaches it.
    @(negedge clk);
    unknown_at_start = 0;
    for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++) begin
      unknown_at_start += $isunknown(control[CONTROL_OUTPUTS-1-output_index]) ? 1 : 0;
    end
    $display("INFO start: %0d of %0d control outputs and %0d of %0d data bits unknown", unknown_at_start,
             CONTROL_OUTPUTS, unknown_bits(data), DATA_BITS);

    // Release away from both clock edges
    repeat (RESET_CYCLES) @(negedge clk);
    #0.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++) begin
        if ($isunknown(control[CONTROL_OUTPUTS-1-output_index])) begin
          unknown_cycles[output_index]++;
          if (first_unknown[output_index] < 0) begin
            first_unknown[output_index] = SETTLE_CYCLES + cycle;
          end
        end
      end
      data_unknown_last = unknown_bits(data);
      data_unknown_most = data_unknown_last > data_unknown_most ? data_unknown_last : data_unknown_most;
    end

    failures = 0;
    for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++) begin
      if (unknown_cycles[output_index] == 0) begin
        $display("PASS %0s: known in all %0d cycles", control_names[output_index], CHECK_CYCLES);
      end else begin
        failures++;
        $display("FAIL %0s: unknown in %0d of %0d cycles, first at %0d cycles after release",
                 control_names[output_index], unknown_cycles[output_index], CHECK_CYCLES,
                 first_unknown[output_index]);
      end
    end
    $display("INFO data outputs: %0d of %0d bits unknown in the last cycle, at most %0d in any cycle",
             data_unknown_last, DATA_BITS, data_unknown_most);
    if (failures > 0) begin
      $error("%0d control outputs unknown after reset", failures);
    end
    $display("RESET XPROP DONE after %0d checked cycles", CHECK_CYCLES);
    $finish;
  end

endmodule
