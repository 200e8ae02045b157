{
  "top": "tl1_bank",
  "files": [
    "rtl/tl1_pkg.sv",
    "rtl/rev_final/tl1_rev_pkg.sv",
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
      "period_ns": 1.0526,
      "target_ns": 1.0526
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb",
    "files": [
      "rtl/lib/tl1_clock_mux.sv",
      "rtl/lib/tl1_window_ram.sv",
      "rtl/hub/tl1_hub_credit_fifo.sv",
      "rtl/hub/tl1_hub_data_stage.sv",
      "rtl/hub/tl1_hub_fill_router.sv",
      "rtl/hub/tl1_hub_gated_register.sv",
      "rtl/hub/tl1_hub_input_skid.sv",
      "rtl/hub/tl1_hub_link.sv",
      "rtl/hub/tl1_hub_output_skid.sv",
      "rtl/hub/tl1_hub_split.sv",
      "rtl/hub/tl1_hub_status.sv",
      "rtl/hub/tl1_hub_window.sv",
      "rtl/tl1_hub.sv",
      "rtl/top/tl1_axi_frontend.sv",
      "rtl/top/tl1_counter.sv",
      "rtl/top/tl1_event_capture.sv",
      "rtl/top/tl1_l2_link.sv",
      "rtl/top/tl1_port_gate.sv",
      "rtl/grade_950/tl1_register_file.sv",
      "rtl/naartjie_tl1.sv",
      "tb/tb_pkg.sv",
      "tb/tb_au_driver.sv",
      "tb/tb_flt_monitor.sv",
      "tb/tb_l2_model.sv",
      "tb/tb_ref_model.sv",
      "tb/tb_axi_master.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits +seed=3",
      "+test=directed +seed=4",
      "+test=sector +seed=5",
      "+test=invalidate +seed=6",
      "+test=axi +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_axi +seed=9",
      "+test=reset_both +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tb_ref_model.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tl1_bank/setup.tcl",
    "sdc": [
      "constraints/tl1_bank-950.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
