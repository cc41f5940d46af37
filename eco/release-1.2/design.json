{
  "top": "lock_coordinator",
  "files": [
    "build/eco/src/rtl/lock_bypass_fifo.v",
    "build/eco/src/rtl/lock_clock_gate.v",
    "build/eco/src/rtl/lock_sram_128x64.v",
    "build/eco/src/rtl/lock_dequeue_engine.v",
    "build/eco/src/rtl/lock_grant_queue.v",
    "build/eco/src/rtl/lock_row_pipeline.v",
    "build/eco/src/rtl/lock_row_store.v",
    "build/eco/src/rtl/lock_slice_input.v",
    "build/eco/src/rtl/lock_slice_stats.v",
    "build/eco/src/rtl/lock_wait_queue.v",
    "build/eco/src/rtl/lock_slice.v",
    "build/eco/src/rtl/lock_sync.v",
    "build/eco/src/rtl/lock_round_robin.v",
    "build/eco/src/rtl/lock_context_store.v",
    "build/eco/src/rtl/lock_header_port.v",
    "build/eco/src/rtl/lock_context_alloc.v",
    "build/eco/src/rtl/lock_lane_queue.v",
    "build/eco/src/rtl/lock_ingress.v",
    "build/eco/src/rtl/lock_commit_table.v",
    "build/eco/src/rtl/lock_merge.v",
    "build/eco/src/rtl/lock_response_port.v",
    "build/eco/src/rtl/lock_timestamp.v",
    "build/eco/src/rtl/lock_top_registers.v",
    "build/eco/src/rtl/lock_coordinator.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ts_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lock_coordinator_tb",
    "files": [
      "build/eco/src/tb/lock_model.sv",
      "build/eco/src/tb/lock_coordinator_tb.sv"
    ],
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
  "model": "build/eco/src/tb/lock_model.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.v"
    },
    {
      "name": "lock_slice"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lock_coordinator/func.sdc"
    ]
  },
  "goal": {
    "figure": "ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
