{
  "top": "rpd_part",
  "files": [
    "rtl/rpd_part.v",
    "rtl/rpd_arbiter.v",
    "rtl/rpd_bank.v",
    "rtl/rpd_cdc_handshake.v",
    "rtl/rpd_clock_gate.v",
    "rtl/rpd_cmd_queue.v",
    "rtl/rpd_lane.v",
    "rtl/rpd_part_ctrl.v",
    "rtl/rpd_part_ring_node.v",
    "rtl/rpd_peak_scan.v",
    "rtl/rpd_reset_sync.v",
    "rtl/rpd_ring_link.v",
    "rtl/rpd_sram_512x32.v",
    "rtl/rpd_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "parana_rpd_tb",
    "files": [
      "rtl/parana_rpd.v",
      "rtl/rpd_broadcast.v",
      "rtl/rpd_fit.v",
      "rtl/rpd_frame_ctrl.v",
      "rtl/rpd_ingress.v",
      "rtl/rpd_merge.v",
      "rtl/rpd_readback.v",
      "rtl/rpd_result.v",
      "rtl/rpd_ring_node.v",
      "rtl/rpd_sram_256x32.v",
      "rtl/rpd_track.v",
      "rtl/rpd_window.v",
      "tb/rpd_tb_pkg.sv",
      "tb/parana_rpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=basic",
      "+test=tracked",
      "+test=empty_weak",
      "+test=framing",
      "+test=ties",
      "+test=workload",
      "+test=backpressure",
      "+test=resets",
      "+test=config",
      "+test=latency_conflicts",
      "+test=counterexamples",
      "+test=long_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rpd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rpd_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
