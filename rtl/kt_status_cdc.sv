// Status counter crossing from clk to pclk with a four-phase handshake.
// When the handshake is idle the core takes a snapshot of both counters into
// a holding register and raises its request. The APB side copies the holding
// register when it sees the request and acknowledges, and the cycle repeats
// once both lines are low again.
module kt_status_cdc
  import kt_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pclk,
  input  logic prst,

  input  logic [STATUS_W-1:0] record_count,
  input  logic [STATUS_W-1:0] drop_count,
  output logic [STATUS_W-1:0] record_count_apb,
  output logic [STATUS_W-1:0] drop_count_apb
);

  logic request;
  logic acknowledge_core;
  logic [4:0] settle_count;
  logic settled;
  logic snapshot;
  logic [STATUS_W-1:0] record_hold;
  logic [STATUS_W-1:0] drop_hold;

  logic request_apb;
  logic acknowledge;

  // Core side
  kt_sync u_acknowledge_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_core)
  );

  // A core reset drops the request at once, but the APB side may still copy
  // the holding register for two pclk cycles. The first snapshot therefore
  // waits 31 clk cycles after the reset, which covers a pclk period of up to
  // 14 clk periods.
  assign settled = &settle_count;
  assign snapshot = !request && !acknowledge_core && settled && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      settle_count <= '0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end

      if (snapshot) begin
        request <= 1'b1;
      end else if (acknowledge_core) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      record_hold <= record_count;
      drop_hold <= drop_count;
    end
  end

  // APB side
  kt_sync u_request_sync (
    .clk(pclk),
    .d  (request),
    .q  (request_apb)
  );

  always_ff @(posedge pclk) begin
    if (prst) begin
      acknowledge <= 1'b0;
      record_count_apb <= '0;
      drop_count_apb <= '0;
    end else if (request_apb && !acknowledge) begin
      acknowledge <= 1'b1;
      record_count_apb <= record_hold;
      drop_count_apb <= drop_hold;
    end else if (!request_apb) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
