{
  "top": "naartjie_tl1",
  "files": [
    "build/eco1/rtl/tl1_pkg.sv",
    "build/eco1/rtl/rev_final/tl1_rev_pkg.sv",
    "build/eco1/rtl/lib/tl1_clock_gate.sv",
    "build/eco1/rtl/lib/tl1_clock_mux.sv",
    "build/eco1/rtl/lib/tl1_data_sram.sv",
    "build/eco1/rtl/lib/tl1_tag_sram.sv",
    "build/eco1/rtl/lib/tl1_window_ram.sv",
    "build/eco1/rtl/bank/tl1_bank_data_stage.sv",
    "build/eco1/rtl/bank/tl1_bank_fill.sv",
    "build/eco1/rtl/bank/tl1_bank_input_fifo.sv",
    "build/eco1/rtl/bank/tl1_bank_lock_clear.sv",
    "build/eco1/rtl/bank/tl1_bank_miss_queue.sv",
    "build/eco1/rtl/bank/tl1_bank_retire_queue.sv",
    "build/eco1/rtl/bank/tl1_bank_set_state.sv",
    "build/eco1/rtl/bank/tl1_bank_tag_stage.sv",
    "build/eco1/rtl/tl1_bank.sv",
    "build/eco1/rtl/hub/tl1_hub_credit_fifo.sv",
    "build/eco1/rtl/hub/tl1_hub_data_stage.sv",
    "build/eco1/rtl/hub/tl1_hub_fill_router.sv",
    "build/eco1/rtl/hub/tl1_hub_gated_register.sv",
    "build/eco1/rtl/hub/tl1_hub_input_skid.sv",
    "build/eco1/rtl/hub/tl1_hub_link.sv",
    "build/eco1/rtl/hub/tl1_hub_output_skid.sv",
    "build/eco1/rtl/hub/tl1_hub_split.sv",
    "build/eco1/rtl/hub/tl1_hub_status.sv",
    "build/eco1/rtl/hub/tl1_hub_window.sv",
    "build/eco1/rtl/tl1_hub.sv",
    "build/eco1/rtl/top/tl1_axi_frontend.sv",
    "build/eco1/rtl/top/tl1_counter.sv",
    "build/eco1/rtl/top/tl1_event_capture.sv",
    "build/eco1/rtl/top/tl1_l2_link.sv",
    "build/eco1/rtl/top/tl1_port_gate.sv",
    "build/eco1/rtl/top/tl1_register_file.sv",
    "build/eco1/rtl/naartjie_tl1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "build/eco1/tb/tb_pkg.sv",
      "build/eco1/tb/tb_au_driver.sv",
      "build/eco1/tb/tb_flt_monitor.sv",
      "build/eco1/tb/tb_l2_model.sv",
      "build/eco1/tb/tb_ref_model.sv",
      "build/eco1/tb/tb_freeze_model.sv",
      "build/eco1/tb/tb_axi_master.sv",
      "build/eco1/tb/tb.sv"
    ],
    "inc": [
      "build/eco1/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +metal_revision=1",
      "+test=random +seed=1 +metal_revision=1",
      "+test=random +seed=2 +metal_revision=1",
      "+test=limits +seed=3 +metal_revision=1",
      "+test=directed +seed=4 +metal_revision=1",
      "+test=sector +seed=5 +metal_revision=1",
      "+test=invalidate +seed=6 +metal_revision=1",
      "+test=axi +seed=7 +metal_revision=1",
      "+test=reset_core +seed=8 +metal_revision=1",
      "+test=reset_axi +seed=9 +metal_revision=1",
      "+test=reset_both +seed=10 +metal_revision=1",
      "+test=freeze +seed=11 +metal_revision=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/tb/tb_ref_model.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "tl1_bank",
    "tl1_hub"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/naartjie_tl1/setup.tcl",
    "sdc": [
      "constraints/naartjie_tl1.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
