../../rtl/tl1_pkg.sv
../../rtl/rev_base/tl1_rev_pkg.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../models/AO22x2_ASAP7_75t_R.sv
../../rtl/lib/tl1_clock_gate.sv
../../rtl/lib/tl1_clock_mux.sv
../../rtl/top/tl1_counter.sv
../../rtl/top/tl1_register_file.sv
../../rtl/top/tl1_event_capture.sv
../../rtl/top/tl1_port_gate.sv
../../rtl/top/tl1_axi_frontend.sv
tl1_registers_tb.sv
