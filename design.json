{
  "top": "wve",
  "files": [
    "rtl/wve_pkg.sv",
    "rtl/wve_sram.sv",
    "rtl/wve_clock_gate.sv",
    "rtl/wve_reset_sync.sv",
    "rtl/wve_color.sv",
    "rtl/wve_vlift.sv",
    "rtl/wve_hlift_level.sv",
    "rtl/wve_hlift.sv",
    "rtl/wve_group_queue.sv",
    "rtl/wve_group_merge.sv",
    "rtl/wve_group_component.sv",
    "rtl/wve_group.sv",
    "rtl/wve_pbuf.sv",
    "rtl/wve_tally.sv",
    "rtl/wve_alloc_lane.sv",
    "rtl/wve_alloc.sv",
    "rtl/wve_pack_lookahead.sv",
    "rtl/wve_pack_field.sv",
    "rtl/wve_pack_shifter.sv",
    "rtl/wve_pack.sv",
    "rtl/wve_mbist.sv",
    "rtl/wve_regs.sv",
    "rtl/wve.sv",
    "rtl/wve_alloc_refine.sv",
    "rtl/wve_alloc_size.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.9787,
      "target_ns": 8.9787
    },
    {
      "port": "axil_clk",
      "period_ns": 17.9574,
      "target_ns": 17.9574
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wve_tb",
    "files": [
      "tb/wve_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=rates:lane",
      "+test=extremes:back_to_back",
      "+test=backpressure",
      "+test=framing:sticky",
      "+test=clk_reset:axil_reset",
      "+test=registers:config",
      "+test=pacing:pacing_limit",
      "+test=early_start",
      "+test=priority_swap",
      "+test=reset_timing",
      "+test=bist_fault +sram_fault=u_bank2:sa0:300:17 +sram_fault2=u_bank2:af:700:0:900:0 +bist_expect=6:900"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wve_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wve_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
