{
  "top": "tl1_hub",
  "files": [
    "build/lp/rtl/tl1_pkg.sv",
    "build/lp/rtl/rev_final/tl1_rev_pkg.sv",
    "build/lp/rtl/lib/tl1_clock_gate.sv",
    "build/lp/rtl/lib/tl1_window_ram.sv",
    "build/lp/rtl/hub/tl1_hub_credit_fifo.sv",
    "build/lp/rtl/hub/tl1_hub_data_stage.sv",
    "build/lp/rtl/hub/tl1_hub_fill_router.sv",
    "build/lp/rtl/hub/tl1_hub_gated_register.sv",
    "build/lp/rtl/hub/tl1_hub_input_skid.sv",
    "build/lp/rtl/hub/tl1_hub_link.sv",
    "build/lp/rtl/hub/tl1_hub_output_skid.sv",
    "build/lp/rtl/hub/tl1_hub_split.sv",
    "build/lp/rtl/hub/tl1_hub_status.sv",
    "build/lp/rtl/hub/tl1_hub_window.sv",
    "build/lp/rtl/tl1_hub.sv"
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
  "bench": {
    "top": "tb",
    "files": [
      "build/lp/rtl/lib/tl1_clock_mux.sv",
      "build/lp/rtl/lib/tl1_data_sram.sv",
      "build/lp/rtl/lib/tl1_tag_sram.sv",
      "build/lp/rtl/bank/tl1_bank_data_stage.sv",
      "build/lp/rtl/bank/tl1_bank_fill.sv",
      "build/lp/rtl/bank/tl1_bank_input_fifo.sv",
      "build/lp/rtl/bank/tl1_bank_lock_clear.sv",
      "build/lp/rtl/bank/tl1_bank_miss_queue.sv",
      "build/lp/rtl/bank/tl1_bank_retire_queue.sv",
      "build/lp/rtl/bank/tl1_bank_set_state.sv",
      "build/lp/rtl/bank/tl1_bank_tag_stage.sv",
      "build/lp/rtl/tl1_bank.sv",
      "build/lp/rtl/top/tl1_axi_frontend.sv",
      "build/lp/rtl/top/tl1_counter.sv",
      "build/lp/rtl/top/tl1_event_capture.sv",
      "build/lp/rtl/top/tl1_l2_link.sv",
      "build/lp/rtl/top/tl1_port_gate.sv",
      "build/lp/rtl/top/tl1_register_file.sv",
      "build/lp/rtl/naartjie_tl1.sv",
      "build/lp/tb/tb_pkg.sv",
      "build/lp/tb/tb_au_driver.sv",
      "build/lp/tb/tb_flt_monitor.sv",
      "build/lp/tb/tb_l2_model.sv",
      "build/lp/tb/tb_ref_model.sv",
      "build/lp/tb/tb_freeze_model.sv",
      "build/lp/tb/tb_axi_master.sv",
      "build/lp/tb/tb.sv"
    ],
    "inc": [
      "build/lp/tb"
    ],
    "instance": "dut.u_hub",
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +stepping=1",
      "+test=random +seed=1 +stepping=1",
      "+test=random +seed=2 +stepping=1",
      "+test=limits +seed=3 +stepping=1",
      "+test=directed +seed=4 +stepping=1",
      "+test=sector +seed=5 +stepping=1",
      "+test=invalidate +seed=6 +stepping=1",
      "+test=axi +seed=7 +stepping=1",
      "+test=reset_core +seed=8 +stepping=1",
      "+test=reset_axi +seed=9 +stepping=1",
      "+test=reset_both +seed=10 +stepping=1",
      "+test=freeze +seed=11 +stepping=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/lp/tb/tb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tl1_hub/setup.tcl",
    "sdc": [
      "constraints/tl1_hub.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
