{
  "top": "agg_cluster",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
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
    "files": [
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
  "macros": [
    "fakeram_256x128",
    "agg_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/agg_cluster.func.sdc",
      "constraints/agg_cluster.shift.sdc"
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
