{
  "top": "deagg_top",
  "files": [
    "rtl/deagg_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/pointer_memory.sv",
    "rtl/common/bank_memory.sv",
    "rtl/common/carry_memory.sv",
    "rtl/resequencer/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deagg_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=review +seed=3",
      "+test=stall +seed=4",
      "+test=exhaustion +seed=5",
      "+test=errors +seed=6",
      "+test=resets +seed=7",
      "+test=vectors +seed=8",
      "+test=tentative +seed=9",
      "+test=parser +seed=10",
      "+test=contexts +seed=11",
      "+test=occupancy +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/deagg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "deagg_slice",
    "deagg_resequencer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/deagg_top/settings.tcl",
    "sdc": [
      "constraints/deagg_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
