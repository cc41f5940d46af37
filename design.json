{
  "top": "lock_coordinator",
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
    "rtl/lock_slice.v",
    "rtl/lock_sync.v",
    "rtl/lock_round_robin.v",
    "rtl/lock_context_store.v",
    "rtl/lock_header_port.v",
    "rtl/lock_context_alloc.v",
    "rtl/lock_lane_queue.v",
    "rtl/lock_ingress.v",
    "rtl/lock_commit_table.v",
    "rtl/lock_merge.v",
    "rtl/lock_response_port.v",
    "rtl/lock_timestamp.v",
    "rtl/lock_top_registers.v",
    "rtl/lock_coordinator.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ts_clk", "period_ns": 6.4, "target_ns": 6.4}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ts_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "lock_coordinator_tb",
    "files": ["tb/lock_model.sv", "tb/lock_coordinator_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=commits",
      "+test=config",
      "+test=contexts",
      "+test=reset",
      "+test=ts_reset",
      "+test=reset_both",
      "+test=arbiter",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lock_model.sv",
  "macros": [{"name": "fakeregfile_128x64", "model": "models/fakeregfile_128x64.v"}, {"name": "lock_slice"}],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/lock_coordinator/func.sdc"]},
  "goal": {"figure": "ops_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
