{
  "top": "jerome_wfs",
  "files": [
    "rtl/jw_clock_gate.v",
    "rtl/jw_sync.v",
    "rtl/jw_reset_sync.v",
    "rtl/jw_sram_512x64.v",
    "rtl/jw_frame_ctrl.v",
    "rtl/jw_pixel_lane.v",
    "rtl/jw_segment_reduce.v",
    "rtl/jw_moment_bank.v",
    "rtl/jw_window_table.v",
    "rtl/jw_centroid_div.v",
    "rtl/jw_slope_unit.v",
    "rtl/jw_recon_ctrl.v",
    "rtl/jw_mode_mac.v",
    "rtl/jw_output_stage.v",
    "rtl/jw_raw_pipe.v",
    "rtl/jw_ring_node.v",
    "rtl/jw_ring_bridge.v",
    "rtl/jw_config_regs.v",
    "rtl/jerome_wfs.v"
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
      "tb/jerome_wfs_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=stream_cut"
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
