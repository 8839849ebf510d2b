{
  "top": "laiwu_l1d",
  "files": [
    "build/progress/src/rtl/l1d_pkg.sv",
    "build/progress/src/rtl/l1d_cfg.sv",
    "build/progress/src/rtl/l1d_clock_gate.sv",
    "build/progress/src/rtl/l1d_compare.sv",
    "build/progress/src/rtl/l1d_delay.sv",
    "build/progress/src/rtl/l1d_lane.sv",
    "build/progress/src/rtl/l1d_lane_axi.sv",
    "build/progress/src/rtl/l1d_lane_config.sv",
    "build/progress/src/rtl/l1d_lane_engine.sv",
    "build/progress/src/rtl/l1d_lane_fill_buffer.sv",
    "build/progress/src/rtl/l1d_lane_input_queue.sv",
    "build/progress/src/rtl/l1d_lane_load_table.sv",
    "build/progress/src/rtl/l1d_lane_lookup.sv",
    "build/progress/src/rtl/l1d_lane_pipeline.sv",
    "build/progress/src/rtl/l1d_lane_plru.sv",
    "build/progress/src/rtl/l1d_lane_response.sv",
    "build/progress/src/rtl/l1d_lane_store_buffer.sv",
    "build/progress/src/rtl/l1d_pattern_counter.sv",
    "build/progress/src/rtl/l1d_reset_sync.sv",
    "build/progress/src/rtl/l1d_sram_check.sv",
    "build/progress/src/rtl/l1d_sram_data.sv",
    "build/progress/src/rtl/l1d_sram_tag.sv",
    "build/progress/src/rtl/l1d_two_rail.sv",
    "build/progress/src/rtl/laiwu_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "l1d_tb",
    "files": [
      "build/progress/src/tb/l1d_fault_pkg.sv",
      "build/progress/src/tb/models/fakeram_256x64.sv",
      "build/progress/src/tb/models/fakeram7_256x32.sv",
      "build/progress/src/tb/models/fakeram7_64x28.sv",
      "build/progress/src/tb/l1d_tb_pkg.sv",
      "build/progress/src/tb/l1d_tb_core.sv",
      "build/progress/src/tb/l1d_tb_axi_slave.sv",
      "build/progress/src/tb/l1d_tb_checks.sv",
      "build/progress/src/tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=lockstep",
      "+test=errors",
      "+test=reset",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=window"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/progress/src/model/l1d_cache.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ir_drop_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
