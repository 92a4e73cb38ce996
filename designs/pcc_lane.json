{
  "top": "pcc_lane",
  "files": ["rtl/common/pcc_sync.v", "rtl/common/pcc_clock_gate.v", "rtl/common/pcc_ring_core.v",
            "rtl/common/pcc_ring_engine.v", "rtl/lane/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_ring", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core", "active": "high", "sync": true},
  "more_resets": [
    {"port": "rst_ring", "active": "high", "sync": true}
  ],
  "bench": {
    "top": "tusker_pcc_tb",
    "files": ["rtl/common/hist_ram.v", "rtl/common/pcc_reset_sync.v", "rtl/top/*.v", "tb/tusker_pcc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/sdc/pcc_lane_func.sdc", "flow/sdc/pcc_lane_shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
