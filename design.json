{
  "top": "dup",
  "files": [
    "rtl/dup_pkg.sv",
    "rtl/dup.sv",
    "rtl/dup_async_fifo.sv",
    "rtl/dup_clock_gate.sv",
    "rtl/dup_crossing.sv",
    "rtl/dup_depth_store.sv",
    "rtl/dup_drain.sv",
    "rtl/dup_edge_store.sv",
    "rtl/dup_fab_guide.sv",
    "rtl/dup_fab_input.sv",
    "rtl/dup_fab_output.sv",
    "rtl/dup_fab_port.sv",
    "rtl/dup_fab_tof.sv",
    "rtl/dup_gather.sv",
    "rtl/dup_guide_unit.sv",
    "rtl/dup_lane.sv",
    "rtl/dup_lane_reciprocal.sv",
    "rtl/dup_loader.sv",
    "rtl/dup_loader_level.sv",
    "rtl/dup_loader_write_port.sv",
    "rtl/dup_power_ctrl.sv",
    "rtl/dup_prolong.sv",
    "rtl/dup_reset_ctrl.sv",
    "rtl/dup_reset_sync.sv",
    "rtl/dup_sample_file.sv",
    "rtl/dup_sequencer.sv",
    "rtl/dup_solver.sv",
    "rtl/dup_sram_1p.sv",
    "rtl/dup_sram_2p.sv",
    "rtl/dup_sync.sv",
    "rtl/dup_tile_pairing.sv",
    "rtl/dup_tof_loader.sv",
    "rtl/dup_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dup_tb",
    "files": [
      "tb/dup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=stalls +seed=4",
      "+test=config",
      "+test=guide_errors",
      "+test=tof_errors",
      "+test=pairing",
      "+test=numeric",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_min +seed=7 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dup_model.py",
  "platform": "ihp-sg13g2",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
