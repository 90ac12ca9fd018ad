{
  "top": "cric_chip",
  "files": [
    "rtl/cric_clock_gate.sv",
    "rtl/cric_clock_mux.sv",
    "rtl/cric_sync.sv",
    "rtl/cric_reset_sync.sv",
    "rtl/clk_rst.sv",
    "rtl/adc_rx.sv",
    "rtl/host_rx.sv",
    "rtl/host_dec.sv",
    "rtl/sta_timer.sv",
    "rtl/bank.sv",
    "rtl/engine.sv",
    "rtl/resampler.sv",
    "rtl/olink_tx.sv",
    "rtl/cric_core.sv",
    "rtl/cric_chip.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "host_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cric_tb",
    "files": ["tb/cric_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two",
      "+test=one +then=cancelled_reservation",
      "+test=carry +then=held_grant",
      "+test=first_window",
      "+test=orders",
      "+test=count",
      "+test=host_errors +then=fifo_depth",
      "+test=reset",
      "+test=retime",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cric_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["flow/cric_func.sdc"]},
  "goal": {"figure": "bench_sample_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
