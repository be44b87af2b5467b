rtl/kt_pkg.sv
rtl/kt_tables_pkg.sv
model/kt_model_pkg.sv
rtl/kt_clock_gate.sv
rtl/kt_sync.sv
rtl/kt_reset_sync.sv
rtl/kt_apb_regs.sv
rtl/kt_config_cdc.sv
rtl/kt_status_cdc.sv
rtl/kt_event_ctrl.sv
rtl/kt_track_sum.sv
rtl/kt_jet_capture.sv
rtl/kt_bitonic_sorter.sv
rtl/kt_jet_gather.sv
rtl/kt_mass_lane.sv
rtl/kt_mass_unit.sv
rtl/kt_score_divider.sv
rtl/kt_pair_scan.sv
rtl/kt_record.sv
rtl/kt_sram_256x64.sv
rtl/kt_event_buffer.sv
rtl/kecapi_trg.sv
tests/models/asap7_icg.sv
tests/models/fakeram_256x64.sv
tb/kt_trg_tb.sv
