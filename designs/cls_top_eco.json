{
  "top": "cls_top",
  "files": [
    "build/eco/src/rtl/cls_clock_gate.v",
    "build/eco/src/rtl/cls_sync.v",
    "build/eco/src/rtl/cls_sram_256x128.v",
    "build/eco/src/rtl/cls_sram_256x64.v",
    "build/eco/src/rtl/cls_trie_walker.v",
    "build/eco/src/rtl/cls_label_table.v",
    "build/eco/src/rtl/cls_flop_tables.v",
    "build/eco/src/rtl/cls_pair_stage.v",
    "build/eco/src/rtl/cls_final_stage.v",
    "build/eco/src/rtl/cls_read_stage.v",
    "build/eco/src/rtl/cls_command_tier.v",
    "build/eco/src/rtl/cls_engine_command.v",
    "build/eco/src/rtl/cls_engine.v",
    "build/eco/src/rtl/cls_reset_pipeline.v",
    "build/eco/src/rtl/cls_key_input.v",
    "build/eco/src/rtl/cls_key_deal.v",
    "build/eco/src/rtl/cls_result_gather.v",
    "build/eco/src/rtl/cls_result_output.v",
    "build/eco/src/rtl/cls_ahb_slave.v",
    "build/eco/src/rtl/cls_table_sequencer.v",
    "build/eco/src/rtl/cls_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cls_tb",
    "files": [
      "build/eco/src/tb/cls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/policy"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fullrate",
      "+test=core_reset +policy",
      "+test=fabric_reset",
      "+test=core_reset_cmd",
      "+test=fabric_reset_cmd",
      "+test=parity +policy",
      "+test=readback",
      "+test=rewrite",
      "+test=r8",
      "+test=ahb",
      "+test=dense"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/interpreter.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "cls_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cls_top/config.mk",
    "sdc": [
      "constraints/cls_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
