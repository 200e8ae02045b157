rtl/tl1_pkg.sv
rtl/rev_final/tl1_rev_pkg.sv
rtl/lib/tl1_clock_gate.sv
rtl/lib/tl1_tag_sram.sv
rtl/lib/tl1_data_sram.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram_32x46.sv
models/fakeram_256x128.sv
rtl/bank/tl1_bank_input_fifo.sv
rtl/bank/tl1_bank_tag_stage.sv
rtl/bank/tl1_bank_set_state.sv
rtl/bank/tl1_bank_lock_clear.sv
rtl/bank/tl1_bank_retire_queue.sv
rtl/bank/tl1_bank_miss_queue.sv
rtl/bank/tl1_bank_fill.sv
rtl/bank/tl1_bank_data_stage.sv
rtl/tl1_bank.sv
tests/bank/tl1_bank_tb.sv
