{
  "top": "tl1_hub",
  "files": [
    "rtl/tl1_pkg.sv",
    "rtl/rev_base/tl1_rev_pkg.sv",
    "rtl/lib/tl1_clock_gate.sv",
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
    "rtl/tl1_hub.sv"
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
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
