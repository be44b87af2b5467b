// Reset synchronizer with asynchronous assertion and two further flops
module kt_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_sync;
  logic reset_stage;
  logic reset_hold;

  // The two asynchronous stages stay out of the scan chains, because the kit
  // has no scan flop with an asynchronous clear.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_sync <= 2'b00;
    end else begin
      release_sync <= {release_sync[0], 1'b1};
    end
  end

  // The flops without reset make the release and the assertion both
  // synchronous to clk for the control state.
  always_ff @(posedge clk) begin
    reset_stage <= !release_sync[1];
    reset_hold <= reset_stage;
  end

  assign rst = scan_mode ? !reset_n : reset_hold;

endmodule
