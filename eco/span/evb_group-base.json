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
    "files": ["build/eco/span/src/tb/evb_group_tb.sv"],
    "inc": [],
    "data": ["eco/span/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=window +cases=eco/span/cases/",
      "+test=span_harm +cases=eco/span/cases/",
      "+test=span_longest +cases=eco/span/cases/",
      "+test=span_stall +cases=eco/span/cases/",
      "+test=span_unset +cases=eco/span/cases/",
      "+test=span_pair +cases=eco/span/cases/"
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
