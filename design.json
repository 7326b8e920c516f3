{
  "top": "fps_engine",
  "files": [
    "rtl/fps_pkg.sv",
    "rtl/fps_reset_sync.sv",
    "rtl/fps_sync.sv",
    "rtl/fps_clock_gate.sv",
    "rtl/fps_sram_256x256.sv",
    "rtl/fps_sram_256x128.sv",
    "rtl/fps_sram_256x64.sv",
    "rtl/fps_ring_node.sv",
    "rtl/fps_core_link.sv",
    "rtl/fps_load_unit.sv",
    "rtl/fps_point_store.sv",
    "rtl/fps_distance_lane.sv",
    "rtl/fps_min_store.sv",
    "rtl/fps_argmax_tree.sv",
    "rtl/fps_control.sv",
    "rtl/fps_compaction.sv",
    "rtl/fps_skid_fifo.sv",
    "rtl/fps_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.727,
      "target_ns": 0.727
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "fps_engine_tb",
    "files": [
      "tb/fps_tb_pkg.sv",
      "tb/fps_reset_watch.sv",
      "tb/fps_ring_agent.sv",
      "tb/fps_load_source.sv",
      "tb/fps_output_sink.sv",
      "tb/fps_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls_workload +seed=2",
      "+test=small64",
      "+test=limits",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=extremes +seed=4",
      "+test=ties",
      "+test=short_load +seed=5",
      "+test=back_to_back"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fps_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/fps_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "loop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
