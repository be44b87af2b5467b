{
  "top": "kecapi_trg",
  "files": [
    "build/shortreset/src/rtl/kt_pkg.sv",
    "build/shortreset/src/rtl/kt_tables_pkg.sv",
    "build/shortreset/src/rtl/kt_clock_gate.sv",
    "build/shortreset/src/rtl/kt_sync.sv",
    "build/shortreset/src/rtl/kt_reset_sync.sv",
    "build/shortreset/src/rtl/kt_revision_bit.sv",
    "build/shortreset/src/rtl/kt_apb_regs.sv",
    "build/shortreset/src/rtl/kt_config_cdc.sv",
    "build/shortreset/src/rtl/kt_status_cdc.sv",
    "build/shortreset/src/rtl/kt_event_ctrl.sv",
    "build/shortreset/src/rtl/kt_track_sum.sv",
    "build/shortreset/src/rtl/kt_jet_capture.sv",
    "build/shortreset/src/rtl/kt_bitonic_sorter.sv",
    "build/shortreset/src/rtl/kt_jet_gather.sv",
    "build/shortreset/src/rtl/kt_mass_lane.sv",
    "build/shortreset/src/rtl/kt_mass_unit.sv",
    "build/shortreset/src/rtl/kt_score_divider.sv",
    "build/shortreset/src/rtl/kt_pair_scan.sv",
    "build/shortreset/src/rtl/kt_record.sv",
    "build/shortreset/src/rtl/kt_sram_256x64.sv",
    "build/shortreset/src/rtl/kt_event_buffer.sv",
    "build/shortreset/src/rtl/kecapi_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kt_trg_tb",
    "files": [
      "build/shortreset/src/model/kt_model_pkg.sv",
      "build/shortreset/src/tb/kt_trg_tb.sv"
    ],
    "inc": [],
    "defines": {
      "KT_REVISION": "16'h0204"
    },
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=framing",
      "+test=offset21",
      "+test=readout",
      "+test=wrap",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=status_reset",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/shortreset/src/model/kt_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kecapi_trg_func.sdc",
      "constraints/kecapi_trg_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
