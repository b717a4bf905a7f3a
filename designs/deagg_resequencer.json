{
  "top": "deagg_resequencer",
  "files": [
    "rtl/deagg_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/pointer_memory.sv",
    "rtl/resequencer/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "deagg_tb",
    "files": [
      "rtl/common/synchronizer.sv",
      "rtl/common/reset_synchronizer.sv",
      "rtl/common/bank_memory.sv",
      "rtl/common/carry_memory.sv",
      "rtl/slice/*.sv",
      "rtl/top/*.sv",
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
    ],
    "instance": "dut.u_resequencer"
  },
  "spec": "doc/specification.rst",
  "model": "model/deagg_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/deagg_resequencer/settings.tcl",
    "sdc": [
      "constraints/deagg_resequencer_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}