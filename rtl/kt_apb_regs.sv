// APB slave with the configuration shadow and the status registers.
// Every access phase gets one wait state, in which the slave decodes the
// address and registers its response. A configuration write also waits while
// a transfer to the core is in progress, because the shadow must not change
// while the core may be copying it.
module kt_apb_regs
  import kt_pkg::*;
(
  input  logic pclk,
  input  logic prst,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output config_t shadow,
  output logic shadow_written,
  input  logic transfer_busy,

  input  logic [STATUS_W-1:0] record_count_apb,
  input  logic [STATUS_W-1:0] drop_count_apb,
  input  logic core_in_reset_apb
);

  logic access;
  logic select_config;
  logic select_status;
  logic select_revision;
  logic respond;
  logic [15:0] read_data;
  logic [15:0] read_hold;
  logic [15:0] revision;

  // REVISION value, one kept tie cell a bit
  for (genvar b = 0; b < 16; b++) begin : g_revision
    kt_revision_bit #(.VALUE(REVISION[b])) u_bit (.value(revision[b]));
  end

  // Address decode
  assign select_config = apb_paddr == ADDR_Z0_WINDOW
                      || apb_paddr == ADDR_QUALITY_MIN
                      || apb_paddr == ADDR_PT_MIN
                      || apb_paddr == ADDR_PT_CLIP
                      || apb_paddr == ADDR_JET_THRESHOLD;

  assign select_status = apb_paddr == ADDR_RECORD_COUNT
                      || apb_paddr == ADDR_DROP_COUNT
                      || apb_paddr == ADDR_CORE_STATUS;

  assign select_revision = apb_paddr == ADDR_REVISION;

  always_comb begin
    read_data = '0;
    case (apb_paddr)
      ADDR_Z0_WINDOW:     read_data[Z0_W-1:0] = shadow.z0_window;
      ADDR_QUALITY_MIN:   read_data[QUALITY_W-1:0] = shadow.quality_min;
      ADDR_PT_MIN:        read_data[PT_W-1:0] = shadow.pt_min;
      ADDR_PT_CLIP:       read_data[PT_W-1:0] = shadow.pt_clip;
      ADDR_JET_THRESHOLD: read_data[PT_W-1:0] = shadow.jet_threshold;
      ADDR_RECORD_COUNT:  read_data[STATUS_W-1:0] = record_count_apb;
      ADDR_DROP_COUNT:    read_data[STATUS_W-1:0] = drop_count_apb;
      ADDR_CORE_STATUS:   read_data[1:0] = {transfer_busy, core_in_reset_apb};
      ADDR_REVISION:      read_data = revision;
      default:            read_data = '0;
    endcase
  end

  // Access phase
  assign access = apb_psel && apb_penable && !apb_pready;
  assign shadow_written = access && apb_pwrite && select_config && !transfer_busy;
  assign respond = access && !(apb_pwrite && select_config && transfer_busy);

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      read_hold <= '0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && !(select_config || ((select_status || select_revision) && !apb_pwrite));
      read_hold <= (respond && !apb_pwrite) ? read_data : '0;
    end
  end

  // No register is wider than 16 bits, so the upper read data bits are tied off.
  assign apb_prdata = {16'h0, read_hold};

  // Configuration shadow
  // The defaults load only once the request is low, a cycle into the reset,
  // because the core can still copy the shadow for three clk cycles after the
  // request falls.
  always_ff @(posedge pclk) begin
    if (prst && !transfer_busy) begin
      shadow <= DEFAULT_CONFIG;
    end else if (shadow_written) begin
      case (apb_paddr)
        ADDR_Z0_WINDOW:     shadow.z0_window <= apb_pwdata[Z0_W-1:0];
        ADDR_QUALITY_MIN:   shadow.quality_min <= apb_pwdata[QUALITY_W-1:0];
        ADDR_PT_MIN:        shadow.pt_min <= apb_pwdata[PT_W-1:0];
        ADDR_PT_CLIP:       shadow.pt_clip <= apb_pwdata[PT_W-1:0];
        ADDR_JET_THRESHOLD: shadow.jet_threshold <= apb_pwdata[PT_W-1:0];
        default:            ;
      endcase
    end
  end

endmodule
