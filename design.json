{
  "top": "mrl_top",
  "files": [
    "rtl/mrl_top.sv",
    "rtl/mrl_dispatch.sv",
    "rtl/mrl_regport.sv",
    "rtl/mrl_regcore.sv",
    "rtl/mrl_delay_line.sv",
    "rtl/mrl_merge.sv",
    "rtl/mrl_counters.sv",
    "rtl/mrl_reset_sync.sv",
    "rtl/mrl_sync.sv",
    "rtl/mrl_slice.sv",
    "rtl/mrl_trie.sv",
    "rtl/mrl_trie_level.sv",
    "rtl/mrl_gate.sv",
    "rtl/mrl_vector.sv",
    "rtl/mrl_find_first.sv",
    "rtl/mrl_result.sv",
    "rtl/mrl_chain.sv",
    "rtl/mrl_write.sv",
    "rtl/mrl_sram_256x32.sv",
    "rtl/mrl_sram_128x64.sv",
    "rtl/mrl_sram_256x128.sv",
    "rtl/mrl_sram_256x64.sv",
    "rtl/mrl_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrl_tb",
    "files": [
      "tb/mrl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=lookup",
      "+test=fallback",
      "+test=gating",
      "+test=root_write",
      "+test=absent",
      "+test=core_reset,reset_done_write,reset_done_read",
      "+test=reg_reset,reg_reset_start",
      "+test=counters",
      "+test=reg_rate",
      "+test=workload",
      "+test=dense",
      "+test=short_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrl_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "mrl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mrl_top/config.mk",
    "sdc": [
      "constraints/mrl_top.sdc"
    ]
  },
  "goal": {
    "figure": "lookup_slot_use",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
