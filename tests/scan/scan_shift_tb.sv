// Scan shift through all 16 chains of the routed netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARKER_BITS = 8;
  localparam int PATTERN_BITS = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Shift mode: 100 MHz on both clocks
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  kecapi_trg dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .trk_valid    (1'b0),
    .trk_sof      (1'b0),
    .trk_data     (256'b0),
    .vtx_valid    (1'b0),
    .vtx_z0       (12'b0),
    .jet_valid    (1'b0),
    .jet_sof      (1'b0),
    .jet_data     (144'b0),
    .res_valid    (),
    .res_data     (),
    .rdo_req_valid(1'b0),
    .rdo_req_ready(),
    .rdo_req_bx   (12'b0),
    .rdo_rsp_valid(),
    .rdo_rsp_ready(1'b0),
    .rdo_rsp_last (),
    .rdo_rsp_data (),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'b0),
    .apb_pwdata   (32'b0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  ()
  );

  // A marker of three ones and the chain number, then 1100 repeated. The
  // marker never occurs in the repeat, so a chain that is longer or shorter
  // by any number of flops, or fed from another chain, fails the compare.
  function automatic logic stimulus(int chain, int bit_index);
    logic [MARKER_BITS-1:0] marker;
    marker = {3'b111, chain[3:0], 1'b0};
    if (bit_index < 0) begin
      return 1'b0;
    end
    if (bit_index < MARKER_BITS) begin
      return marker[MARKER_BITS-1-bit_index];
    end
    return ((bit_index - MARKER_BITS) % 4) < 2;
  endfunction

  int length [CHAINS];
  logic inverts [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int shifts;
  int failed_chains;

  initial begin
    string table_file;
    int chain_table;
    int table_chain;
    int table_length;
    int table_inverts;

    // Chain table from the netlist trace: one line of chain, length and
    // inversion (0 or 1) for each chain
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    chain_table = $fopen(table_file, "r");
    if (chain_table == 0) begin
      $fatal(1, "cannot open %0s", table_file);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
      compared[index] = 0;
      mismatches[index] = 0;
    end
    while ($fscanf(chain_table, "%d %d %d\n", table_chain, table_length, table_inverts) == 3) begin
      if (table_chain >= 0 && table_chain < CHAINS) begin
        length[table_chain] = table_length;
        inverts[table_chain] = table_inverts[0];
      end
    end
    $fclose(chain_table);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] <= 0) begin
        $fatal(1, "chain %0d missing from %0s", index, table_file);
      end
      longest = length[index] > longest ? length[index] : longest;
    end
    shifts = longest + MARKER_BITS + PATTERN_BITS;

    // After shift k a chain of length L shows stimulus bit k - L
    for (int index = 0; index < CHAINS; index++) begin
      scan_in[index] = stimulus(index, 0);
    end
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = shift - length[chain];
        expected = stimulus(chain, bit_index) ^ inverts[chain];
        if (bit_index >= 0 && bit_index < MARKER_BITS + PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: shift %0d gave %b, expected %b", chain, shift, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = stimulus(chain, shift);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      good = mismatches[chain] == 0 && compared[chain] == MARKER_BITS + PATTERN_BITS;
      failed_chains += good ? 0 : 1;
      $display("%s chain %0d shift: %0d flops, %0s, %0d bits compared, %0d wrong", good ? "PASS" : "FAIL",
               chain, length[chain], inverts[chain] ? "inverting" : "true", compared[chain], mismatches[chain]);
    end
    if (failed_chains > 0) begin
      $error("scan shift failed on %0d chains", failed_chains);
    end
    $display("SCAN SHIFT DONE after %0d shifts", shifts);
    $finish;
  end

endmodule
