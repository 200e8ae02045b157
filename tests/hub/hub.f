rtl/tl1_pkg.sv
rtl/lib/tl1_clock_gate.sv
rtl/lib/tl1_window_ram.sv
rtl/hub/tl1_hub_gated_register.sv
rtl/hub/tl1_hub_credit_fifo.sv
rtl/hub/tl1_hub_input_skid.sv
rtl/hub/tl1_hub_split.sv
rtl/hub/tl1_hub_window.sv
rtl/hub/tl1_hub_data_stage.sv
rtl/hub/tl1_hub_output_skid.sv
rtl/hub/tl1_hub_link.sv
rtl/hub/tl1_hub_fill_router.sv
rtl/hub/tl1_hub_status.sv
rtl/tl1_hub.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeregfile_64x64.sv
tests/hub/tl1_hub_tb_pkg.sv
tests/hub/tl1_hub_tb_bank.sv
tests/hub/tl1_hub_tb_l2.sv
tests/hub/tl1_hub_tb.sv
