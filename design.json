{
  "top": "sdfec",
  "files": [
    "rtl/gf_pkg.sv",
    "rtl/chase_dec.sv",
    "rtl/chase_front.sv",
    "rtl/clock_gate.sv",
    "rtl/config_decode.sv",
    "rtl/correction.sv",
    "rtl/cw_rx.sv",
    "rtl/input_stage.sv",
    "rtl/lane_deal.sv",
    "rtl/lane_merge.sv",
    "rtl/llr_buffer.sv",
    "rtl/locator_unit.sv",
    "rtl/lrp_merge.sv",
    "rtl/lrp_search.sv",
    "rtl/magnitude_lookup.sv",
    "rtl/metric_select.sv",
    "rtl/pattern_syndromes.sv",
    "rtl/perf_counters.sv",
    "rtl/pm_readout.sv",
    "rtl/ram_2p_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/saturating_counter.sv",
    "rtl/sdfec.sv",
    "rtl/snapshot_handshake.sv",
    "rtl/synchronizer.sv",
    "rtl/syndrome_calc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_pm",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pm_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdfec_tb",
    "files": [
      "model/fec_model_pkg.sv",
      "tb/sdfec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=capability +seed=2",
      "+test=review +seed=3",
      "+test=config +seed=4",
      "+test=framing +seed=5",
      "+test=core_reset +seed=6",
      "+test=pm_reset +seed=7",
      "+test=readout +seed=8",
      "+test=pm_reset_request +seed=11",
      "+test=pm_reset_last +seed=12",
      "+test=random +seed=9",
      "+test=random +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "chase_dec"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdfec/config.mk",
    "sdc": [
      "constraints/sdfec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codewords_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
