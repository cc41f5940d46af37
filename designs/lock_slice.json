{
  "top": "lock_slice",
  "files": [
    "rtl/lock_bypass_fifo.v",
    "rtl/lock_clock_gate.v",
    "rtl/lock_sram_128x64.v",
    "rtl/lock_dequeue_engine.v",
    "rtl/lock_grant_queue.v",
    "rtl/lock_row_pipeline.v",
    "rtl/lock_row_store.v",
    "rtl/lock_slice_input.v",
    "rtl/lock_slice_stats.v",
    "rtl/lock_wait_queue.v",
    "rtl/lock_slice.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lock_slice_tb",
    "files": ["tb/lock_model.sv", "tb/lock_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=same_row",
      "+test=hazards",
      "+test=backpressure",
      "+test=directed",
      "+test=many_waiters",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model_traces"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lock_model.sv",
  "macros": [{"name": "fakeregfile_128x64", "model": "models/fakeregfile_128x64.v"}],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/lock_slice/func.sdc"]},
  "goal": {"figure": "same_row_ops_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
