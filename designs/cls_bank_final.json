{
  "top": "cls_bank",
  "files": [
    "rtl/common/cls_pkg.sv",
    "rtl/common/cls_clock_gate.sv",
    "rtl/common/cls_sram_256x128.sv",
    "rtl/common/cls_sram_256x64.sv",
    "rtl/common/cls_sram_64x256.sv",
    "rtl/common/cls_sram_64x64.sv",
    "rtl/bank/cls_bank.sv",
    "rtl/bank/cls_bank_arbiter.sv",
    "rtl/bank/cls_bank_config.sv",
    "rtl/bank/cls_bank_node.sv",
    "rtl/bank/cls_bank_pick.sv",
    "rtl/bank/cls_bank_pipe.sv",
    "rtl/bank/cls_bank_queue.sv",
    "rtl/bank/cls_bank_secded.sv",
    "rtl/bank/cls_bank_staging.sv",
    "rtl/bank/cls_bank_stash.sv",
    "rtl/bank/cls_bank_way.sv"
  ],
  "inc": [],
  "defines": [
    "CLS_FINAL"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cls_tb",
    "files": [
      "rtl/walker/cls_walker.sv",
      "rtl/walker/cls_walker_config.sv",
      "rtl/walker/cls_walker_crc.sv",
      "rtl/walker/cls_walker_intake.sv",
      "rtl/walker/cls_walker_pick.sv",
      "rtl/walker/cls_walker_port.sv",
      "rtl/walker/cls_walker_retire.sv",
      "rtl/walker/cls_walker_slot.sv",
      "rtl/top/cls_top_pkg.sv",
      "rtl/top/cls_axi_slave.sv",
      "rtl/top/cls_top.sv",
      "rtl/top/cls_top_config.sv",
      "rtl/top/cls_top_counter.sv",
      "rtl/top/cls_top_errors.sv",
      "rtl/top/cls_top_fanout.sv",
      "rtl/top/cls_top_reset.sv",
      "rtl/top/cls_top_return.sv",
      "rtl/top/cls_top_slice.sv",
      "tb/cls_tb_pkg.sv",
      "tb/cls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flows",
      "+test=ecc",
      "+test=backpressure",
      "+test=commit",
      "+test=staging",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=basic",
      "+test=stop_merge",
      "+test=ecc_queues"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "model/cls_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cls_bank/config.mk",
    "sdc": [
      "flow/cls_bank/cls_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
