{
  "top": "voxel_bank",
  "files": [
    "build/eco/two_hits/src/rtl/clock_gate.v",
    "build/eco/two_hits/src/rtl/reset_sync.v",
    "build/eco/two_hits/src/rtl/sram_2p_512x32.v",
    "build/eco/two_hits/src/rtl/rmw_lane.v",
    "build/eco/two_hits/src/rtl/frame_sweep.v",
    "build/eco/two_hits/src/rtl/voxel_bank.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "voxel_bank_tb",
    "files": ["build/eco/two_hits/src/tb/voxel_bank_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=saturate",
      "+test=sweep_edge",
      "+test=thresholds",
      "+test=credits",
      "+test=reset",
      "+test=reset_outputs",
      "+test=two_hits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/two_hits/src/model/snook_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/voxel_bank/config.mk", "sdc": ["constraints/voxel_bank/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
