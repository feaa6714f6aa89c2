{
  "top": "jerome_wfs",
  "files": [
    "build/src/rtl/jw_clock_gate.v",
    "build/src/rtl/jw_sync.v",
    "build/src/rtl/jw_reset_sync.v",
    "build/src/rtl/jw_sram_512x64.v",
    "build/src/rtl/jw_frame_ctrl.v",
    "build/src/rtl/jw_pixel_lane.v",
    "build/src/rtl/jw_segment_reduce.v",
    "build/src/rtl/jw_moment_bank.v",
    "build/src/rtl/jw_window_table.v",
    "build/src/rtl/jw_centroid_div.v",
    "build/src/rtl/jw_slope_unit.v",
    "build/src/rtl/jw_recon_ctrl.v",
    "build/src/rtl/jw_mode_mac.v",
    "build/src/rtl/jw_output_stage.v",
    "build/src/rtl/jw_raw_pipe.v",
    "build/src/rtl/jw_ring_node.v",
    "build/src/rtl/jw_ring_bridge.v",
    "build/src/rtl/jw_config_regs.v",
    "build/src/rtl/jerome_wfs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jerome_wfs_tb",
    "files": [
      "build/src/tb/jerome_wfs_tb.sv"
    ],
    "inc": [
      "build/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grid_edges",
      "+test=thresholds",
      "+test=zero_invalid",
      "+test=frame_errors",
      "+test=backpressure",
      "+test=row0_rewrite",
      "+test=host_traffic",
      "+test=resets",
      "+test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=stream_cut",
      "+test=fast_ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jwfs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/jerome_wfs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable High-Radix Montgomery Multiplier (thesis)"
    ]
  }
}
