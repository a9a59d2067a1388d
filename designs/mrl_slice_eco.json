{
  "top": "mrl_slice",
  "files": [
    "build/eco/rtl/mrl_slice.sv",
    "build/eco/rtl/mrl_trie.sv",
    "build/eco/rtl/mrl_trie_level.sv",
    "build/eco/rtl/mrl_gate.sv",
    "build/eco/rtl/mrl_vector.sv",
    "build/eco/rtl/mrl_find_first.sv",
    "build/eco/rtl/mrl_result.sv",
    "build/eco/rtl/mrl_chain.sv",
    "build/eco/rtl/mrl_write.sv",
    "build/eco/rtl/mrl_sram_256x32.sv",
    "build/eco/rtl/mrl_sram_128x64.sv",
    "build/eco/rtl/mrl_sram_256x128.sv",
    "build/eco/rtl/mrl_sram_256x64.sv",
    "build/eco/rtl/mrl_clock_gate.sv"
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
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mrl_tb",
    "files": [
      "build/eco/rtl/mrl_top.sv",
      "build/eco/rtl/mrl_dispatch.sv",
      "build/eco/rtl/mrl_regport.sv",
      "build/eco/rtl/mrl_regcore.sv",
      "build/eco/rtl/mrl_delay_line.sv",
      "build/eco/rtl/mrl_merge.sv",
      "build/eco/rtl/mrl_counters.sv",
      "build/eco/rtl/mrl_reset_sync.sv",
      "build/eco/rtl/mrl_sync.sv",
      "build/eco/tb/mrl_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases/*.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=lookup",
      "+test=fallback",
      "+test=gating",
      "+test=root_write",
      "+test=absent",
      "+test=core_reset,reset_done_write,reset_done_read",
      "+test=reg_reset,reg_reset_start",
      "+test=counters",
      "+test=dense",
      "+test=short_reset",
      "+test=eco_rate",
      "+test=eco_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrl_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mrl_slice/config.mk",
    "sdc": [
      "constraints/mrl_slice.sdc"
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
