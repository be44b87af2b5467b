// Kecapi-TRG track-sum and multijet trigger engine
module kecapi_trg
  import kt_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  // Scan chains are stitched in layout, so the RTL leaves scan_in open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]          scan_out,

  input  logic                 trk_valid,
  input  logic                 trk_sof,
  input  logic [255:0]         trk_data,
  input  logic                 vtx_valid,
  input  logic [Z0_W-1:0]      vtx_z0,
  input  logic                 jet_valid,
  input  logic                 jet_sof,
  input  logic [143:0]         jet_data,

  output logic                 res_valid,
  output logic [RECORD_W-1:0]  res_data,

  input  logic                 rdo_req_valid,
  output logic                 rdo_req_ready,
  input  logic [BX_W-1:0]      rdo_req_bx,
  output logic                 rdo_rsp_valid,
  input  logic                 rdo_rsp_ready,
  output logic                 rdo_rsp_last,
  output logic [WORD_W-1:0]    rdo_rsp_data,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr
);

  assign scan_out = '0;

  // resets
  logic rst;
  logic prst;

  kt_reset_sync u_core_reset (
    .clk      (clk),
    .reset_n  (rst_n),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

  kt_reset_sync u_apb_reset (
    .clk      (pclk),
    .reset_n  (presetn),
    .scan_mode(scan_mode),
    .rst      (prst)
  );

  // registers and crossings
  config_t shadow;
  logic shadow_written;
  logic transfer_busy;
  logic core_in_reset_apb;
  config_t cfg;
  logic cfg_valid;
  logic [STATUS_W-1:0] record_count;
  logic [STATUS_W-1:0] drop_count;
  logic [STATUS_W-1:0] record_count_apb;
  logic [STATUS_W-1:0] drop_count_apb;

  kt_apb_regs u_apb_regs (
    .pclk             (pclk),
    .prst             (prst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .shadow           (shadow),
    .shadow_written   (shadow_written),
    .transfer_busy    (transfer_busy),
    .record_count_apb (record_count_apb),
    .drop_count_apb   (drop_count_apb),
    .core_in_reset_apb(core_in_reset_apb)
  );

  kt_config_cdc u_config_cdc (
    .pclk             (pclk),
    .prst             (prst),
    .clk              (clk),
    .rst              (rst),
    .shadow           (shadow),
    .shadow_written   (shadow_written),
    .transfer_busy    (transfer_busy),
    .core_in_reset_apb(core_in_reset_apb),
    .cfg              (cfg),
    .cfg_valid        (cfg_valid)
  );

  kt_status_cdc u_status_cdc (
    .clk             (clk),
    .rst             (rst),
    .pclk            (pclk),
    .prst            (prst),
    .record_count    (record_count),
    .drop_count      (drop_count),
    .record_count_apb(record_count_apb),
    .drop_count_apb  (drop_count_apb)
  );

  // event framing
  logic trk_beat_en;
  logic trk_first;
  logic trk_last;
  logic [1:0] trk_tag;
  logic signed [Z0_W-1:0] trk_vertex;
  config_t trk_cfg;
  logic sum_valid;
  logic [1:0] sum_tag;
  logic [SUM_W-1:0] sum;
  logic jet_beat_en;
  logic [1:0] jet_beat;
  logic jet_last;
  logic [TAG_W-1:0] jet_tag;
  logic [PT_W-1:0] jet_threshold;
  logic [1:0] store_index;
  logic store_ok;
  logic [SUM_W-1:0] store_sum;
  logic record_done;
  logic record_drop;
  logic [ADDR_W-1:0] drop_addr;
  logic slot_clear;
  logic [ADDR_W-1:0] slot_clear_addr;

  kt_event_ctrl u_event_ctrl (
    .clk            (clk),
    .rst            (rst),
    .test_en        (scan_en),
    .trk_valid      (trk_valid),
    .trk_sof        (trk_sof),
    .jet_valid      (jet_valid),
    .jet_sof        (jet_sof),
    .vtx_valid      (vtx_valid),
    .vtx_z0         (vtx_z0),
    .cfg_valid      (cfg_valid),
    .cfg            (cfg),
    .trk_beat_en    (trk_beat_en),
    .trk_first      (trk_first),
    .trk_last       (trk_last),
    .trk_tag        (trk_tag),
    .trk_vertex     (trk_vertex),
    .trk_cfg        (trk_cfg),
    .sum_valid      (sum_valid),
    .sum_tag        (sum_tag),
    .sum            (sum),
    .jet_beat_en    (jet_beat_en),
    .jet_beat       (jet_beat),
    .jet_last       (jet_last),
    .jet_tag        (jet_tag),
    .jet_threshold  (jet_threshold),
    .store_index    (store_index),
    .store_ok       (store_ok),
    .store_sum      (store_sum),
    .record_done    (record_done),
    .record_drop    (record_drop),
    .slot_clear     (slot_clear),
    .slot_clear_addr(slot_clear_addr),
    .record_count   (record_count),
    .drop_count     (drop_count)
  );

  // track sum
  kt_track_sum u_track_sum (
    .clk      (clk),
    .rst      (rst),
    .test_en  (scan_en),
    .trk_data (trk_data),
    .beat_en  (trk_beat_en),
    .first    (trk_first),
    .last     (trk_last),
    .tag_in   (trk_tag),
    .vertex   (trk_vertex),
    .cfg      (trk_cfg),
    .sum_valid(sum_valid),
    .sum_tag  (sum_tag),
    .sum      (sum)
  );

  // jet capture and sort
  logic keys_valid;
  logic [TAG_W-1:0] keys_tag;
  logic [COUNT_W-1:0] keys_count;
  logic [KEY_W-1:0] keys [JETS];
  logic [JET_W-1:0] cand [JETS];

  kt_jet_capture u_jet_capture (
    .clk       (clk),
    .rst       (rst),
    .test_en   (scan_en),
    .jet_valid (jet_valid),
    .jet_data  (jet_data),
    .beat_en   (jet_beat_en),
    .beat      (jet_beat),
    .last      (jet_last),
    .tag_in    (jet_tag),
    .threshold (jet_threshold),
    .keys_valid(keys_valid),
    .keys_tag  (keys_tag),
    .keys_count(keys_count),
    .keys      (keys),
    .cand      (cand)
  );

  // The sorter carries the count beside the tag.
  localparam int SORT_TAG_W = TAG_W + COUNT_W;

  logic sorted_valid;
  logic [SORT_TAG_W-1:0] sorted_tag;
  logic [3:0] sorted_index [LEAD_JETS];

  kt_bitonic_sorter #(
    .TAG_W(SORT_TAG_W)
  ) u_sorter (
    .clk      (clk),
    .rst      (rst),
    .test_en  (scan_en),
    .in_valid (keys_valid),
    .in_tag   ({keys_count, keys_tag}),
    .in_keys  (keys),
    .out_valid(sorted_valid),
    .out_tag  (sorted_tag),
    .out_index(sorted_index)
  );

  logic lead_valid;
  logic [TAG_W-1:0] lead_tag;
  logic [JET_W-1:0] lead [2][LEAD_JETS];
  logic [COUNT_W-1:0] count [2];

  kt_jet_gather u_gather (
    .clk       (clk),
    .rst       (rst),
    .test_en   (scan_en),
    .in_valid  (sorted_valid),
    .in_tag    (sorted_tag[TAG_W-1:0]),
    .in_count  (sorted_tag[SORT_TAG_W-1:TAG_W]),
    .in_index  (sorted_index),
    .cand      (cand),
    .lead_valid(lead_valid),
    .lead_tag  (lead_tag),
    .lead      (lead),
    .count     (count)
  );

  // pair masses and pairing scan
  logic mass_done;
  logic [TAG_W-1:0] mass_tag;
  logic [M2_W-1:0] mass [2][PAIRS];
  logic [LEAD_JETS-1:0] jet_present [2];

  kt_mass_unit #(
    .LANES(LANES)
  ) u_mass (
    .clk      (clk),
    .rst      (rst),
    .test_en  (scan_en),
    .start    (lead_valid),
    .start_tag(lead_tag),
    .lead     (lead),
    .done     (mass_done),
    .done_tag (mass_tag),
    .mass     (mass)
  );

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < LEAD_JETS; j++) begin
        jet_present[b][j] = lead[b][j][JET_PT_LSB +: PT_W] != '0;
      end
    end
  end

  logic scan_done;
  logic [TAG_W-1:0] scan_tag;
  logic win_valid;
  logic [PAIRING_W-1:0] win_pairing;
  logic [SCORE_W-1:0] win_score;

  kt_pair_scan u_pair_scan (
    .clk        (clk),
    .rst        (rst),
    .test_en    (scan_en),
    .start      (mass_done),
    .start_tag  (mass_tag),
    .mass       (mass),
    .jet_present(jet_present),
    .done       (scan_done),
    .done_tag   (scan_tag),
    .win_valid  (win_valid),
    .win_pairing(win_pairing),
    .win_score  (win_score)
  );

  // record and event buffer
  logic mem_write;
  logic [ADDR_W-1:0] mem_addr;
  logic [RECORD_W-1:0] mem_data;

  kt_record u_record (
    .clk        (clk),
    .rst        (rst),
    .test_en    (scan_en),
    .start      (scan_done),
    .start_tag  (scan_tag),
    .win_valid  (win_valid),
    .win_pairing(win_pairing),
    .win_score  (win_score),
    .mass       (mass),
    .lead       (lead),
    .count      (count),
    .store_index(store_index),
    .store_ok   (store_ok),
    .store_sum  (store_sum),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .mem_write  (mem_write),
    .mem_addr   (mem_addr),
    .mem_data   (mem_data),
    .record_done(record_done),
    .record_drop(record_drop),
    .drop_addr  (drop_addr)
  );

  kt_event_buffer u_event_buffer (
    .clk            (clk),
    .rst            (rst),
    .test_en        (scan_en),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_data       (mem_data),
    .drop_clear     (record_drop),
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

endmodule
