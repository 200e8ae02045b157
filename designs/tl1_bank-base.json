{
  "top": "tl1_bank",
  "files": [
    "rtl/tl1_pkg.sv",
    "rtl/rev_base/tl1_rev_pkg.sv",
    "rtl/lib/tl1_clock_gate.sv",
    "rtl/lib/tl1_tag_sram.sv",
    "rtl/lib/tl1_data_sram.sv",
    "rtl/bank/tl1_bank_data_stage.sv",
    "rtl/bank/tl1_bank_fill.sv",
    "rtl/bank/tl1_bank_input_fifo.sv",
    "rtl/bank/tl1_bank_lock_clear.sv",
    "rtl/bank/tl1_bank_miss_queue.sv",
    "rtl/bank/tl1_bank_retire_queue.sv",
    "rtl/bank/tl1_bank_set_state.sv",
    "rtl/bank/tl1_bank_tag_stage.sv",
    "rtl/tl1_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tl1_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
