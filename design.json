{
  "top": "kyneton_rtw",
  "files": [
    "rtl/krtw_pkg.sv",
    "rtl/krtw_secded_pkg.sv",
    "rtl/krtw_lookup_pkg.sv",
    "rtl/krtw_bank.sv",
    "rtl/krtw_clock_gate.sv",
    "rtl/krtw_config.sv",
    "rtl/krtw_crossing_core.sv",
    "rtl/krtw_crossing_ring.sv",
    "rtl/krtw_inval.sv",
    "rtl/krtw_lookup.sv",
    "rtl/krtw_miss.sv",
    "rtl/krtw_miss_arbiter.sv",
    "rtl/krtw_miss_op_arbiter.sv",
    "rtl/krtw_payload_ram.sv",
    "rtl/krtw_pending.sv",
    "rtl/krtw_pending_ram.sv",
    "rtl/krtw_regs.sv",
    "rtl/krtw_reset_sync.sv",
    "rtl/krtw_resolve.sv",
    "rtl/krtw_resp_queue.sv",
    "rtl/krtw_ring_node.sv",
    "rtl/krtw_root_cache.sv",
    "rtl/krtw_sched.sv",
    "rtl/krtw_sync.sv",
    "rtl/krtw_table_port.sv",
    "rtl/krtw_walk_cache.sv",
    "rtl/krtw_walker.sv",
    "rtl/krtw_wc_data_ram.sv",
    "rtl/krtw_wc_tag_ram.sv",
    "rtl/kyneton_rtw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "kyneton_rtw_tb",
    "files": [
      "model/krtw_model_pkg.sv",
      "tb/krtw_tb_pkg.sv",
      "tb/krtw_tb_tests_pkg.sv",
      "tb/kyneton_rtw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cold +seed=2",
      "+test=backpressure +seed=3",
      "+test=fill_inval +seed=4",
      "+test=rewrite +seed=5",
      "+test=faults +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=registers +seed=9",
      "+test=inval_storm +seed=10",
      "+test=walk_key +seed=11",
      "+test=crossing +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/krtw_model_pkg.sv",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MMU: Implement reading of the process table (Microwatt)"
    ]
  }
}