{
  "top": "vlsu_top",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu_clock_gate.sv",
    "rtl/vlsu_sync.sv",
    "rtl/vlsu_reset_sync.sv",
    "rtl/vlsu_sram_data.sv",
    "rtl/vlsu_sram_check.sv",
    "rtl/vlsu_ecc_encode.sv",
    "rtl/vlsu_ecc_decode.sv",
    "rtl/vlsu_bist_collar.sv",
    "rtl/vlsu_bank_queue.sv",
    "rtl/vlsu_bank.sv",
    "rtl/vlsu_part.sv",
    "rtl/vlsu_cmd_port.sv",
    "rtl/vlsu_lane_agen.sv",
    "rtl/vlsu_xbar_req.sv",
    "rtl/vlsu_xbar_rsp.sv",
    "rtl/vlsu_load_buffer.sv",
    "rtl/vlsu_dma_port.sv",
    "rtl/vlsu_scrubber.sv",
    "rtl/vlsu_error_collect.sv",
    "rtl/vlsu_regs.sv",
    "rtl/vlsu_tap.sv",
    "rtl/vlsu_mbist.sv",
    "rtl/vlsu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "vlsu_tb",
    "files": [
      "tb/vlsu_model.sv",
      "tb/vlsu_tb_if.sv",
      "tb/vlsu_tb_bench.sv",
      "tb/vlsu_tb_tests.sv",
      "tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=counters",
      "+test=access +then=inject_rearm",
      "+test=errors +then=double_log",
      "+test=hazards +then=dma_rmw",
      "+test=reset_core +then=short_core_reset",
      "+test=reset_control +then=short_control_reset",
      "+test=reset_tap +then=tap_states",
      "+test=bist +then=bist_abort",
      "+test=ordering",
      "+test=ordering +seed=2 +then=axi_backpressure",
      "+test=reset_core +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vlsu_model.sv",
  "macros": [
    "vlsu_part",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vlsu_top/config.mk",
    "sdc": [
      "flow/vlsu_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
