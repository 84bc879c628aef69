{
  "top": "trellis",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/demod_tables_pkg.sv",
    "rtl/trellis_branch.sv",
    "rtl/trellis_acs.sv",
    "rtl/trellis_best.sv",
    "rtl/trellis_survivor.sv",
    "rtl/trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trellis_exact_tb",
    "files": [
      "tests/cases/trellis_exact/trellis_exact_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/trellis_exact/trellis_workload.hex",
      "tests/cases/trellis_exact/trellis_vectors.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=exact"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
