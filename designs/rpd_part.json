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
    {"port": "clk",      "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40.0,  "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/rpd_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/rpd_part.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
