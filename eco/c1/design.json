{
  "top": "kyneton_rtw",
  "files": [
    "build/c1/src/rtl/krtw_pkg.sv",
    "build/c1/src/rtl/krtw_secded_pkg.sv",
    "build/c1/src/rtl/krtw_lookup_pkg.sv",
    "build/c1/src/rtl/krtw_bank.sv",
    "build/c1/src/rtl/krtw_clock_gate.sv",
    "build/c1/src/rtl/krtw_config.sv",
    "build/c1/src/rtl/krtw_crossing_core.sv",
    "build/c1/src/rtl/krtw_crossing_ring.sv",
    "build/c1/src/rtl/krtw_inval.sv",
    "build/c1/src/rtl/krtw_lookup.sv",
    "build/c1/src/rtl/krtw_miss.sv",
    "build/c1/src/rtl/krtw_miss_arbiter.sv",
    "build/c1/src/rtl/krtw_miss_op_arbiter.sv",
    "build/c1/src/rtl/krtw_payload_ram.sv",
    "build/c1/src/rtl/krtw_pending.sv",
    "build/c1/src/rtl/krtw_pending_ram.sv",
    "build/c1/src/rtl/krtw_regs.sv",
    "build/c1/src/rtl/krtw_reset_sync.sv",
    "build/c1/src/rtl/krtw_resolve.sv",
    "build/c1/src/rtl/krtw_resp_queue.sv",
    "build/c1/src/rtl/krtw_ring_node.sv",
    "build/c1/src/rtl/krtw_root_cache.sv",
    "build/c1/src/rtl/krtw_sched.sv",
    "build/c1/src/rtl/krtw_sync.sv",
    "build/c1/src/rtl/krtw_table_port.sv",
    "build/c1/src/rtl/krtw_walk_cache.sv",
    "build/c1/src/rtl/krtw_walker.sv",
    "build/c1/src/rtl/krtw_wc_data_ram.sv",
    "build/c1/src/rtl/krtw_wc_tag_ram.sv",
    "build/c1/src/rtl/kyneton_rtw.sv"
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
      "build/c1/src/model/krtw_model_pkg.sv",
      "build/c1/src/tb/krtw_tb_pkg.sv",
      "build/c1/src/tb/krtw_tb_tests_pkg.sv",
      "build/c1/src/tb/kyneton_rtw_tb.sv"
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
      "+test=crossing +seed=12",
      "+test=c1_all +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/c1/src/model/krtw_model_pkg.sv",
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
