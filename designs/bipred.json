{
  "top": "bipred",
  "files": [
    "rtl/bipred_pkg.sv",
    "rtl/[!b]*.sv",
    "rtl/b[!i]*.sv",
    "rtl/bipred.sv",
    "rtl/bipred_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "bipred_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+case=smoke",
      "+case=workload",
      "+case=scaling",
      "+case=edges",
      "+case=stalls",
      "+case=outhold",
      "+case=core_reset",
      "+case=ring_core_reset",
      "+case=ring_reset",
      "+case=mask",
      "+case=malformed",
      "+case=portbusy"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/*.py",
  "macros": [
    "fakeram_256x64",
    "bipred_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/bipred_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
