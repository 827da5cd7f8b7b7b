{
  "top": "voxel_bank_1k",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_mux.v",
    "rtl/reset_sync.v",
    "rtl/sram_2p_1024x32.v",
    "rtl/rmw_lane.v",
    "rtl/frame_sweep.v",
    "rtl/voxel_bank.v",
    "rtl/voxel_bank_1k.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "voxel_bank_1k_tb",
    "files": [
      "tb/voxel_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "GRID_1K"
    ],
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
  "model": "model/snook_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/voxel_bank_1k/config.mk",
    "sdc": [
      "constraints/voxel_bank/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
