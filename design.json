{
  "top": "coucal_pcl",
  "files": [
    "rtl/coucal_pkg.sv",
    "rtl/coucal_pcl.sv",
    "rtl/reset_control.sv",
    "rtl/sync_cell.sv",
    "rtl/key_input.sv",
    "rtl/prefix_trie.sv",
    "rtl/sram_2048x39.sv",
    "rtl/tuple_filter.sv",
    "rtl/probe_dispatch.sv",
    "rtl/probe_pipe.sv",
    "rtl/lookup_tracker.sv",
    "rtl/axi_target.sv",
    "rtl/tap_controller.sv",
    "rtl/probe_bank.sv",
    "rtl/probe_queue.sv",
    "rtl/key_hash.sv",
    "rtl/bucket_match.sv",
    "rtl/bank_config.sv",
    "rtl/mbist_engine.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/check_enable.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tap_tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coucal_tb",
    "files": [
      "model/coucal_model.sv",
      "tb/coucal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=reset_core,axi_cut",
      "+test=reset_axi",
      "+test=reset_tap",
      "+test=bist_reset,tap_update_edge",
      "+test=reset_min",
      "+test=tables",
      "+test=commit_load",
      "+test=random",
      "+test=bist_fault +memory_fault=stuck0 +memory_fault_path=u_bank0.*u_rule_way1 +memory_fault_address=255 +memory_fault_bit=127 +bist_fail=000200"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/coucal_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "probe_bank",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/coucal_pcl/config.mk",
    "sdc": [
      "constraints/coucal_pcl/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
