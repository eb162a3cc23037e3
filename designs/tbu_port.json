{
  "top": "tbu_port",
  "files": [
    "rtl/lib/tbu_clock_gate.sv",
    "rtl/mem/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tbu_port_tb",
    "files": [
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "model/tbu_model_pkg.sv",
      "tb/tbu_port_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=virus",
      "+test=fill",
      "+test=invalidate",
      "+test=drain",
      "+test=queue_full,walk_order",
      "+test=fault_storm",
      "+test=faults,context_slots",
      "+test=reset",
      "+test=bist,bist_clear",
      "+test=case_a",
      "+test=case_b,page_stream",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tbu_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbu_port/config.mk",
    "sdc": [
      "constraints/tbu_port.func.sdc"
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
