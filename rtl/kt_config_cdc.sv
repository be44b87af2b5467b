// Configuration crossing from pclk to clk with a four-phase handshake.
// The APB side raises its request when the shadow has been written since the
// last transfer or when the core holds no configuration, and holds the shadow
// while the request is high. The core copies the shadow when it sees the
// request and acknowledges. A core reset seen on the APB side drops the
// request, so that writes need not wait for a core that is in reset.
//
// Timing assumption: the pclk period is at least 4 clk periods. The core can
// still copy the shadow up to three clk cycles after the request falls, and
// the APB side changes the shadow no sooner than one pclk cycle after that.
module kt_config_cdc
  import kt_pkg::*;
(
  input  logic pclk,
  input  logic prst,
  input  logic clk,
  input  logic rst,

  input  config_t shadow,
  input  logic shadow_written,
  output logic transfer_busy,
  output logic core_in_reset_apb,

  output config_t cfg,
  output logic cfg_valid
);

  logic request;
  logic send_pending;
  logic request_raise;
  logic acknowledge_apb;
  logic cfg_valid_apb;

  logic request_core;
  logic acknowledge;
  logic copy;
  logic core_reset_copy;

  // APB side
  kt_sync u_acknowledge_sync (
    .clk(pclk),
    .d  (acknowledge),
    .q  (acknowledge_apb)
  );

  kt_sync u_valid_sync (
    .clk(pclk),
    .d  (cfg_valid),
    .q  (cfg_valid_apb)
  );

  // The reset is copied into a flop before it crosses, so that the scan
  // bypass mux of the reset synchronizer never feeds a synchronizer directly.
  always_ff @(posedge clk) begin
    core_reset_copy <= rst;
  end

  kt_sync u_core_reset_sync (
    .clk(pclk),
    .d  (core_reset_copy),
    .q  (core_in_reset_apb)
  );

  // Never raise the request in the cycle of a write, so that the shadow is
  // stable for a whole pclk cycle before the core can see the request.
  assign request_raise = !request && (send_pending || !cfg_valid_apb) && !acknowledge_apb
                      && !shadow_written && !core_in_reset_apb;

  always_ff @(posedge pclk) begin
    if (prst) begin
      send_pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (shadow_written) begin
        send_pending <= 1'b1;
      end else if (request_raise) begin
        send_pending <= 1'b0;
      end

      if (core_in_reset_apb) begin
        request <= 1'b0;
      end else if (request_raise) begin
        request <= 1'b1;
      end else if (acknowledge_apb) begin
        request <= 1'b0;
      end
    end
  end

  assign transfer_busy = request;

  // Core side
  kt_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_core)
  );

  assign copy = request_core && !acknowledge && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (copy) begin
      acknowledge <= 1'b1;
      cfg_valid <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      cfg <= shadow;
    end
  end

endmodule
