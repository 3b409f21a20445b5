{
  "top": "dup",
  "files": [
    "build/dup/eco/src/rtl/dup_pkg.sv",
    "build/dup/eco/src/rtl/dup.sv",
    "build/dup/eco/src/rtl/dup_async_fifo.sv",
    "build/dup/eco/src/rtl/dup_clock_gate.sv",
    "build/dup/eco/src/rtl/dup_crossing.sv",
    "build/dup/eco/src/rtl/dup_depth_store.sv",
    "build/dup/eco/src/rtl/dup_drain.sv",
    "build/dup/eco/src/rtl/dup_edge_store.sv",
    "build/dup/eco/src/rtl/dup_fab_guide.sv",
    "build/dup/eco/src/rtl/dup_fab_input.sv",
    "build/dup/eco/src/rtl/dup_fab_output.sv",
    "build/dup/eco/src/rtl/dup_fab_port.sv",
    "build/dup/eco/src/rtl/dup_fab_tof.sv",
    "build/dup/eco/src/rtl/dup_gather.sv",
    "build/dup/eco/src/rtl/dup_guide_unit.sv",
    "build/dup/eco/src/rtl/dup_lane.sv",
    "build/dup/eco/src/rtl/dup_lane_reciprocal.sv",
    "build/dup/eco/src/rtl/dup_loader.sv",
    "build/dup/eco/src/rtl/dup_loader_level.sv",
    "build/dup/eco/src/rtl/dup_loader_write_port.sv",
    "build/dup/eco/src/rtl/dup_power_ctrl.sv",
    "build/dup/eco/src/rtl/dup_prolong.sv",
    "build/dup/eco/src/rtl/dup_reset_ctrl.sv",
    "build/dup/eco/src/rtl/dup_reset_sync.sv",
    "build/dup/eco/src/rtl/dup_sample_file.sv",
    "build/dup/eco/src/rtl/dup_sequencer.sv",
    "build/dup/eco/src/rtl/dup_solver.sv",
    "build/dup/eco/src/rtl/dup_sram_1p.sv",
    "build/dup/eco/src/rtl/dup_sram_2p.sv",
    "build/dup/eco/src/rtl/dup_sync.sv",
    "build/dup/eco/src/rtl/dup_tile_pairing.sv",
    "build/dup/eco/src/rtl/dup_tof_loader.sv",
    "build/dup/eco/src/rtl/dup_window.sv"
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
