{
  "top": "tusker_pcc",
  "files": ["rtl/common/*.v", "rtl/lane/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_tx", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "clk_ring", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tx_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tusker_pcc_tb",
    "files": ["tb/tusker_pcc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=delay_limits +seed=3",
      "+test=drift +seed=4",
      "+test=power_step +seed=5",
      "+test=column +seed=6",
      "+test=full_scale +seed=7",
      "+test=reenable +seed=8",
      "+test=adapt_toggle +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_tx +seed=11",
      "+test=reset_ring +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcc.py",
  "macros": ["fakeram_256x128", "pcc_lane"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/sdc/tusker_pcc_func.sdc", "flow/sdc/tusker_pcc_shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
