{
  "top": "snook_cp",
  "files": [
    "build/eco/near_range/src/rtl/clock_gate.v",
    "build/eco/near_range/src/rtl/clock_mux.v",
    "build/eco/near_range/src/rtl/delay_line.v",
    "build/eco/near_range/src/rtl/reset_sync.v",
    "build/eco/near_range/src/rtl/sync_2ff.v",
    "build/eco/near_range/src/rtl/sram_2p_512x32.v",
    "build/eco/near_range/src/rtl/test_clocking.v",
    "build/eco/near_range/src/rtl/control_ring.v",
    "build/eco/near_range/src/rtl/sram_fifo.v",
    "build/eco/near_range/src/rtl/ingress.v",
    "build/eco/near_range/src/rtl/ray_engine.v",
    "build/eco/near_range/src/rtl/bank_xbar.v",
    "build/eco/near_range/src/rtl/rmw_lane.v",
    "build/eco/near_range/src/rtl/frame_sweep.v",
    "build/eco/near_range/src/rtl/voxel_bank.v",
    "build/eco/near_range/src/rtl/record_fifo.v",
    "build/eco/near_range/src/rtl/output_merge.v",
    "build/eco/near_range/src/rtl/pass_bus.v",
    "build/eco/near_range/src/rtl/snook_cp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 20.0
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
    "top": "snook_cp_tb",
    "files": [
      "build/eco/near_range/src/tb/snook_cp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/near_range/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +figure",
      "+test=collide +then=near_range +far_figure",
      "+test=frame_edge",
      "+test=thresholds",
      "+test=conflicts",
      "+test=backpressure",
      "+test=edges",
      "+test=walks",
      "+test=config",
      "+test=reset_core",
      "+test=reset_core +capture",
      "+test=reset_ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/near_range/src/model/snook_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "voxel_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/snook_cp/config.mk",
    "sdc": [
      "constraints/snook_cp/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_detection",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
