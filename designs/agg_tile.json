{
  "top": "agg_tile",
  "files": [
    "rtl/common/agg_clock_gate.sv",
    "rtl/common/agg_reset_pipe.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "agg_cluster_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/common/agg_spill_ram.sv",
      "rtl/top/*.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/agg_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=peak",
      "+test=random_beats",
      "+test=middle_pass",
      "+test=backpressure",
      "+test=corner_beats",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=overflow",
      "+test=order",
      "+test=forecast"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agg_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/agg_tile.func.sdc",
      "constraints/agg_tile.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
