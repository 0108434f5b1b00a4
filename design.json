{
  "top": "fdg",
  "files": [
    "rtl/fdg_pkg.sv",
    "rtl/fdg_clock_gate.sv",
    "rtl/fdg_sync.sv",
    "rtl/fdg_reset_sync.sv",
    "rtl/fdg_sram_64x64.sv",
    "rtl/fdg_sram_256x64.sv",
    "rtl/fdg_csa.sv",
    "rtl/fdg_prefix_add.sv",
    "rtl/fdg_square.sv",
    "rtl/fdg_root_row.sv",
    "rtl/fdg_root_stage.sv",
    "rtl/fdg_dist.sv",
    "rtl/fdg_lane.sv",
    "rtl/fdg_tile.sv",
    "rtl/fdg_regs.sv",
    "rtl/fdg_seq.sv",
    "rtl/fdg_txd.sv",
    "rtl/fdg_feed.sv",
    "rtl/fdg_bcast.sv",
    "rtl/fdg_collect.sv",
    "rtl/fdg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fdg_tb",
    "files": [
      "model/fdg_model.sv",
      "tb/fdg_tb_pkg.sv",
      "tb/fdg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=extremes",
      "+test=frames",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets +seed=3",
      "+test=resets +seed=4",
      "+test=status_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fdg_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fdg_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fdg/settings.tcl",
    "sdc": [
      "constraints/fdg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_delays_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}