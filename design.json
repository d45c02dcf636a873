{
  "top": "buhl_la",
  "files": [
    "rtl/buhl_la_pkg.sv",
    "rtl/buhl_la.sv",
    "rtl/buhl_la_active_table.sv",
    "rtl/buhl_la_clock_gate.sv",
    "rtl/buhl_la_cmac.sv",
    "rtl/buhl_la_commit_core.sv",
    "rtl/buhl_la_commit_ring.sv",
    "rtl/buhl_la_crossbar.sv",
    "rtl/buhl_la_front.sv",
    "rtl/buhl_la_front_mul.sv",
    "rtl/buhl_la_front_pack.sv",
    "rtl/buhl_la_ingest.sv",
    "rtl/buhl_la_lane.sv",
    "rtl/buhl_la_log2.sv",
    "rtl/buhl_la_offset_ram.sv",
    "rtl/buhl_la_offsets.sv",
    "rtl/buhl_la_psum_ram.sv",
    "rtl/buhl_la_rating.sv",
    "rtl/buhl_la_record_queue.sv",
    "rtl/buhl_la_reset_sync.sv",
    "rtl/buhl_la_ring_station.sv",
    "rtl/buhl_la_search.sv",
    "rtl/buhl_la_search_read.sv",
    "rtl/buhl_la_search_table.sv",
    "rtl/buhl_la_search_unit.sv",
    "rtl/buhl_la_sinr.sv",
    "rtl/buhl_la_sinr_banks.sv",
    "rtl/buhl_la_sinr_ram.sv",
    "rtl/buhl_la_staged_table.sv",
    "rtl/buhl_la_sync.sv",
    "rtl/buhl_la_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "buhl_la_tb",
    "files": [
      "tb/buhl_la_model.sv",
      "tb/buhl_la_env.sv",
      "tb/buhl_la_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1 +period_ns=0.8",
      "+test=random +seed=8 +period_ns=0.8",
      "+test=malformed +seed=2 +period_ns=0.8",
      "+test=backpressure +seed=3 +period_ns=0.8",
      "+test=feedback +seed=4 +period_ns=0.8",
      "+test=ring +seed=5 +period_ns=0.8",
      "+test=resets +seed=6 +period_ns=0.8",
      "+test=workload +seed=7 +lanes=12 +period_ns=0.8",
      "+test=offsets +seed=9 +period_ns=0.8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/buhl_la_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/buhl_la_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_user_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
