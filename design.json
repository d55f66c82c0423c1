{
  "top": "banyoles_twc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/test_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/core_reset.sv",
    "rtl/reset_bridge.sv",
    "rtl/forwarded_clock.sv",
    "rtl/scan_output_mux.sv",
    "rtl/link_rx.sv",
    "rtl/rx_fifo.sv",
    "rtl/hit_merger.sv",
    "rtl/horner_step.sv",
    "rtl/sram_coef.sv",
    "rtl/sram_param.sv",
    "rtl/bank_channel.sv",
    "rtl/bank_array.sv",
    "rtl/correction_lane.sv",
    "rtl/phase_tracker.sv",
    "rtl/update_engine.sv",
    "rtl/register_file.sv",
    "rtl/mbist.sv",
    "rtl/out_fifo.sv",
    "rtl/link_tx.sv",
    "rtl/ring_node.sv",
    "rtl/mailbox.sv",
    "rtl/twc_core.sv",
    "rtl/banyoles_twc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "banyoles_twc_tb",
    "files": [
      "model/twc_reference_pkg.sv",
      "tb/twc_bench_pkg.sv",
      "tb/banyoles_twc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=one_port",
      "+test=updates",
      "+test=resets",
      "+test=bist",
      "+test=errors",
      "+test=latency",
      "+test=banks",
      "+test=test_mode",
      "+test=random +seed=11",
      "+test=random +seed=12 +link_duty=45"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/twc_reference_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "sg13g2_IOPadIn",
    "bondpad_70x70"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
