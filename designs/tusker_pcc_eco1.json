{
  "top": "tusker_pcc",
  "files": [
    "build/eco1/src/rtl/common/*.v",
    "build/eco1/src/rtl/lane/*.v",
    "build/eco1/src/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_tx",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tusker_pcc_tb",
    "files": [
      "build/eco1/src/tb/tusker_pcc_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +cases=build/eco1/src/tests/cases/",
      "+test=idle +seed=2 +cases=build/eco1/src/tests/cases/",
      "+test=delay_limits +seed=3 +cases=build/eco1/src/tests/cases/",
      "+test=drift +seed=4 +cases=build/eco1/src/tests/cases/",
      "+test=power_step +seed=5 +cases=build/eco1/src/tests/cases/",
      "+test=column +seed=6 +cases=build/eco1/src/tests/cases/",
      "+test=full_scale +seed=7 +cases=build/eco1/src/tests/cases/",
      "+test=reenable +seed=8 +cases=build/eco1/src/tests/cases/",
      "+test=adapt_toggle +seed=9 +cases=build/eco1/src/tests/cases/",
      "+test=reset_core +seed=10 +cases=build/eco1/src/tests/cases/",
      "+test=reset_tx +seed=11 +cases=build/eco1/src/tests/cases/",
      "+test=reset_ring +seed=12 +cases=build/eco1/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/pcc.py",
  "macros": [
    "fakeram_256x128",
    "pcc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/tusker_pcc_func.sdc",
      "flow/sdc/tusker_pcc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
