{
  "top": "khamsin_tbu",
  "files": [
    "rtl/lib/tbu_clock_gate.sv",
    "rtl/lib/tbu_sync.sv",
    "rtl/lib/tbu_reset_sync.sv",
    "rtl/mem/*.sv",
    "rtl/port/*.sv",
    "rtl/top/tbu_ring_pkg.sv",
    "rtl/top/tbu_bist_control.sv",
    "rtl/top/tbu_column.sv",
    "rtl/top/tbu_command_bridge.sv",
    "rtl/top/tbu_fault_log.sv",
    "rtl/top/tbu_fifo.sv",
    "rtl/top/tbu_fill_distribution.sv",
    "rtl/top/tbu_hold_register.sv",
    "rtl/top/tbu_miss_arbiter.sv",
    "rtl/top/tbu_ring_node.sv",
    "rtl/top/tbu_update_sequencer.sv",
    "rtl/top/khamsin_tbu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "khamsin_tbu_tb",
    "files": [
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "model/tbu_model_pkg.sv",
      "model/khamsin_tbu_model.sv",
      "tb/khamsin_tbu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=virus",
      "+test=walks +miss_depth=8",
      "+test=drain",
      "+test=faults",
      "+test=ring",
      "+test=reset",
      "+test=ring_reset,page_stream",
      "+test=bist",
      "+test=tlb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/khamsin_tbu_model.sv",
  "macros": [
    "tbu_port",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/khamsin_tbu/config.mk",
    "sdc": [
      "constraints/khamsin_tbu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_glookups_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
