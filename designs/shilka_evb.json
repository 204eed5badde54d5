{
  "top": "shilka_evb",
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
    "rtl/evb_group.sv",
    "rtl/evb_walk_seq.sv",
    "rtl/evb_merge.sv",
    "rtl/evb_framer.sv",
    "rtl/evb_event_fifo.sv",
    "rtl/evb_word_stage.sv",
    "rtl/evb_out_stage.sv",
    "rtl/evb_reg_port.sv",
    "rtl/evb_csr.sv",
    "rtl/shilka_evb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "out_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shilka_evb_tb",
    "files": [
      "tb/shilka_evb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/shilka_evb"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=wrap",
      "+test=store",
      "+test=stale",
      "+test=registers",
      "+test=reset_alone",
      "+test=sweep_fifo",
      "+test=sweep_register",
      "+test=reset_random +seed=21 +verilator+rand+reset+2 +verilator+seed+21",
      "+test=span_hold",
      "+test=span_rejoin"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evb_model.py",
  "macros": [
    "evb_group",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/shilka_evb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "out_rst_n",
      "active": "low"
    },
    {
      "port": "reg_rst_n",
      "active": "low"
    }
  ]
}
