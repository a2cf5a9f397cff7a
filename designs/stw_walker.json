{
  "top": "stw_walker",
  "files": [
    "rtl/common/stw_pkg.sv",
    "rtl/common/stw_clock_gate.sv",
    "rtl/common/stw_reset_sync.sv",
    "rtl/common/stw_sram_128x64.sv",
    "rtl/common/stw_sram_256x128.sv",
    "rtl/common/stw_sram_2p_64x64.sv",
    "rtl/common/stw_sram_64x256.sv",
    "rtl/common/stw_sync.sv",
    "rtl/walker/stw_config_control.sv",
    "rtl/walker/stw_context_store.sv",
    "rtl/walker/stw_crc32.sv",
    "rtl/walker/stw_decoder.sv",
    "rtl/walker/stw_entry_cache.sv",
    "rtl/walker/stw_fifo.sv",
    "rtl/walker/stw_find_first.sv",
    "rtl/walker/stw_first_candidate.sv",
    "rtl/walker/stw_gated_register.sv",
    "rtl/walker/stw_miss_table.sv",
    "rtl/walker/stw_mshr.sv",
    "rtl/walker/stw_picker.sv",
    "rtl/walker/stw_round_robin_candidate.sv",
    "rtl/walker/stw_round_robin_first.sv",
    "rtl/walker/stw_step_front.sv",
    "rtl/walker/stw_step_resolve.sv",
    "rtl/walker/stw_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stw_tb",
    "files": [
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
      "rtl/top/stw_round_robin.sv",
      "tb/stw_tb_apb.sv",
      "tb/stw_tb_host.sv",
      "tb/stw_tb_lookup.sv",
      "tb/stw_tb_result.sv",
      "tb/stw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_walker0",
    "plusargs": [
      "+test=workload",
      "+test=missbound,missorder",
      "+test=chains,cachedinvalid",
      "+test=joins,joinstall",
      "+test=errors",
      "+test=backpressure",
      "+test=config,configrate",
      "+test=flush,flushstall",
      "+test=corereset",
      "+test=apbreset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stw_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stw_walker/config.mk",
    "sdc": [
      "constraints/stw_walker_func.sdc"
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