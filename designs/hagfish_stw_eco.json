{
  "top": "hagfish_stw",
  "files": [
    "build/eco/src/rtl/common/stw_pkg.sv",
    "build/eco/src/rtl/common/stw_clock_gate.sv",
    "build/eco/src/rtl/common/stw_reset_sync.sv",
    "build/eco/src/rtl/common/stw_sram_128x64.sv",
    "build/eco/src/rtl/common/stw_sram_256x128.sv",
    "build/eco/src/rtl/common/stw_sram_2p_64x64.sv",
    "build/eco/src/rtl/common/stw_sram_64x256.sv",
    "build/eco/src/rtl/common/stw_sync.sv",
    "build/eco/src/rtl/walker/stw_config_control.sv",
    "build/eco/src/rtl/walker/stw_context_store.sv",
    "build/eco/src/rtl/walker/stw_crc32.sv",
    "build/eco/src/rtl/walker/stw_decoder.sv",
    "build/eco/src/rtl/walker/stw_entry_cache.sv",
    "build/eco/src/rtl/walker/stw_fifo.sv",
    "build/eco/src/rtl/walker/stw_find_first.sv",
    "build/eco/src/rtl/walker/stw_first_candidate.sv",
    "build/eco/src/rtl/walker/stw_gated_register.sv",
    "build/eco/src/rtl/walker/stw_miss_table.sv",
    "build/eco/src/rtl/walker/stw_mshr.sv",
    "build/eco/src/rtl/walker/stw_picker.sv",
    "build/eco/src/rtl/walker/stw_round_robin_candidate.sv",
    "build/eco/src/rtl/walker/stw_round_robin_first.sv",
    "build/eco/src/rtl/walker/stw_step_front.sv",
    "build/eco/src/rtl/walker/stw_step_resolve.sv",
    "build/eco/src/rtl/walker/stw_walker.sv",
    "rtl/top/hagfish_stw.sv",
    "rtl/top/stw_apb_bridge.sv",
    "rtl/top/stw_credit_fifo.sv",
    "rtl/top/stw_dispatcher.sv",
    "rtl/top/stw_fetch_arbiter.sv",
    "rtl/top/stw_fill_router.sv",
    "rtl/top/stw_match_definer.sv",
    "rtl/top/stw_register_file.sv",
    "rtl/top/stw_registers.sv",
    "rtl/top/stw_result_return.sv",
    "rtl/top/stw_round_robin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stw_tb",
    "files": [
      "build/eco/src/tb/stw_tb_apb.sv",
      "build/eco/src/tb/stw_tb_host.sv",
      "build/eco/src/tb/stw_tb_lookup.sv",
      "build/eco/src/tb/stw_tb_result.sv",
      "build/eco/src/tb/stw_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=missbound,missorder",
      "+test=chains,cachedinvalid",
      "+test=joins,joinstall",
      "+test=errors",
      "+test=backpressure",
      "+test=config,configrate",
      "+test=flush,flushstall",
      "+test=corereset,apbreset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=../../build/eco/src/tests/cases/generation_update,../../build/eco/src/tests/cases/generation_order,../../build/eco/src/tests/cases/generation_edges"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/stw_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "stw_walker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hagfish_stw/config.mk",
    "sdc": [
      "constraints/hagfish_stw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
