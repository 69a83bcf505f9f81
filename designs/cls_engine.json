{
  "top": "cls_engine",
  "files": [
    "rtl/cls_clock_gate.v",
    "rtl/cls_sram_256x128.v",
    "rtl/cls_sram_256x64.v",
    "rtl/cls_trie_walker.v",
    "rtl/cls_label_table.v",
    "rtl/cls_flop_tables.v",
    "rtl/cls_pair_stage.v",
    "rtl/cls_final_stage.v",
    "rtl/cls_read_stage.v",
    "rtl/cls_command_tier.v",
    "rtl/cls_engine_command.v",
    "rtl/cls_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cls_tb",
    "files": [
      "rtl/cls_sync.v",
      "rtl/cls_reset_pipeline.v",
      "rtl/cls_key_input.v",
      "rtl/cls_key_deal.v",
      "rtl/cls_result_gather.v",
      "rtl/cls_result_output.v",
      "rtl/cls_ahb_slave.v",
      "rtl/cls_table_sequencer.v",
      "rtl/cls_top.v",
      "tb/cls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fullrate",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=core_reset_cmd",
      "+test=fabric_reset_cmd",
      "+test=parity",
      "+test=readback",
      "+test=rewrite",
      "+test=r8",
      "+test=ahb",
      "+test=dense"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/specification.rst",
  "model": "model/interpreter.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cls_engine/config.mk",
    "sdc": [
      "constraints/cls_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
