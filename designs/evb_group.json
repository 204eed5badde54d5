{
  "top": "evb_group",
  "files": [
    "rtl/evb_sync.sv",
    "rtl/evb_reset_sync.sv",
    "rtl/evb_clock_gate.sv",
    "rtl/evb_store_bank.sv",
    "rtl/evb_index_ram.sv",
    "rtl/evb_src_port.sv",
    "rtl/evb_line_packer.sv",
    "rtl/evb_page_alloc.sv",
    "rtl/evb_bank_arb.sv",
    "rtl/evb_index.sv",
    "rtl/evb_walk.sv",
    "rtl/evb_group_csr.sv",
    "rtl/evb_group.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 9.708, "target_ns": 9.708}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "evb_group_tb",
    "files": ["tb/evb_group_tb.sv"],
    "inc": [],
    "data": ["tests/cases/evb_group"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=dr6",
      "+test=dr7",
      "+test=store",
      "+test=window +then=span_harm,span_longest,span_stall,span_unset,span_pair,span_sweep,span_short_walk,span_first,span_hold_full",
      "+test=stale +then=count_half,count_distances,count_race_kept,count_race_lost",
      "+test=csr",
      "+test=backpressure",
      "+test=reset",
      "+test=hunt",
      "+test=drops",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evb_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/evb_group.func.sdc"]},
  "goal": {"figure": "bench_walk_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
