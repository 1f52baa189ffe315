{
  "top": "marialite_ts",
  "files": [
    "rtl/ts_sync.sv",
    "rtl/ts_reset_sync.sv",
    "rtl/ts_clock_gate.sv",
    "rtl/ts_sram_2p512x32.sv",
    "rtl/ts_lane_rx.sv",
    "rtl/ts_elastic_buffer.sv",
    "rtl/ts_deskew.sv",
    "rtl/ts_crc_check.sv",
    "rtl/ts_queue_manager.sv",
    "rtl/ts_bank_pair.sv",
    "rtl/ts_slot_control.sv",
    "rtl/ts_crossbar.sv",
    "rtl/ts_output_stage.sv",
    "rtl/ts_regs.sv",
    "rtl/marialite_ts.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.696, "target_ns": 8.696},
    {"port": "rx0_clk", "period_ns": 12.498, "target_ns": 12.498},
    {"port": "rx1_clk", "period_ns": 12.498, "target_ns": 12.498},
    {"port": "rx2_clk", "period_ns": 12.498, "target_ns": 12.498},
    {"port": "rx3_clk", "period_ns": 12.498, "target_ns": 12.498}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx0_rst_n", "active": "low", "sync": false},
    {"port": "rx1_rst_n", "active": "low", "sync": false},
    {"port": "rx2_rst_n", "active": "low", "sync": false},
    {"port": "rx3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "marialite_ts_tb",
    "files": ["tb/ts_bench_pkg.sv", "tb/marialite_ts_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spread16",
      "+test=spread256",
      "+test=deskew",
      "+test=errors",
      "+test=backpressure",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=registers",
      "+test=unspread",
      "+test=pages",
      "+test=skew"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ts_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
