{
  "top": "mrl_top",
  "files": [
    "build/metal/rtl/mrl_top.sv",
    "build/metal/rtl/mrl_dispatch.sv",
    "build/metal/rtl/mrl_regport.sv",
    "build/metal/rtl/mrl_regcore.sv",
    "build/metal/rtl/mrl_delay_line.sv",
    "build/metal/rtl/mrl_merge.sv",
    "build/metal/rtl/mrl_counters.sv",
    "build/metal/rtl/mrl_reset_sync.sv",
    "build/metal/rtl/mrl_sync.sv",
    "build/metal/rtl/mrl_slice.sv",
    "build/metal/rtl/mrl_trie.sv",
    "build/metal/rtl/mrl_trie_level.sv",
    "build/metal/rtl/mrl_gate.sv",
    "build/metal/rtl/mrl_vector.sv",
    "build/metal/rtl/mrl_find_first.sv",
    "build/metal/rtl/mrl_result.sv",
    "build/metal/rtl/mrl_chain.sv",
    "build/metal/rtl/mrl_write.sv",
    "build/metal/rtl/mrl_sram_256x32.sv",
    "build/metal/rtl/mrl_sram_128x64.sv",
    "build/metal/rtl/mrl_sram_256x128.sv",
    "build/metal/rtl/mrl_sram_256x64.sv",
    "build/metal/rtl/mrl_clock_gate.sv"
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
      "build/metal/tb/mrl_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fallback",
      "+test=gating",
      "+test=root_write",
      "+test=absent",
      "+test=core_reset,reset_done_write,reset_done_read",
      "+test=reg_reset,reg_reset_start",
      "+test=counters",
      "+test=dense",
      "+test=short_reset",
      "+test=drop_codes",
      "+test=drop_counters"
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
