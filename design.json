{
  "top": "evr",
  "files": [
    "rtl/evr_pkg.sv",
    "rtl/evr.sv",
    "rtl/evr_async_fifo.sv",
    "rtl/evr_balancer.sv",
    "rtl/evr_bist_seq.sv",
    "rtl/evr_clock_gate.sv",
    "rtl/evr_config.sv",
    "rtl/evr_core.sv",
    "rtl/evr_crossbar.sv",
    "rtl/evr_issue.sv",
    "rtl/evr_lane.sv",
    "rtl/evr_link_in.sv",
    "rtl/evr_link_stop.sv",
    "rtl/evr_queue_ctrl.sv",
    "rtl/evr_rate.sv",
    "rtl/evr_reset_handshake.sv",
    "rtl/evr_reset_sync.sv",
    "rtl/evr_secded_dec.sv",
    "rtl/evr_secded_enc.sv",
    "rtl/evr_sram_1p.sv",
    "rtl/evr_sram_2p.sv",
    "rtl/evr_status_out.sv",
    "rtl/evr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "cam_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cam_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evr_tb",
    "files": [
      "tb/evr_tb_pkg.sv",
      "tb/evr_model_pkg.sv",
      "tb/evr_cam_driver.sv",
      "tb/evr_channel_monitor.sv",
      "tb/evr_status_monitor.sv",
      "tb/evr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=barrier",
      "+test=cancel",
      "+test=rate",
      "+test=ecc",
      "+test=backpressure",
      "+test=reset,camreset,corereset",
      "+test=latency",
      "+test=bist",
      "+test=model",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_meps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
