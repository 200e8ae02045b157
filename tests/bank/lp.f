build/lp/rtl/tl1_pkg.sv
build/lp/rtl/rev_final/tl1_rev_pkg.sv
build/lp/rtl/lib/tl1_clock_gate.sv
build/lp/rtl/lib/tl1_tag_sram.sv
build/lp/rtl/lib/tl1_data_sram.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram_32x46.sv
models/fakeram_256x128.sv
build/lp/rtl/bank/tl1_bank_input_fifo.sv
build/lp/rtl/bank/tl1_bank_tag_stage.sv
build/lp/rtl/bank/tl1_bank_set_state.sv
build/lp/rtl/bank/tl1_bank_lock_clear.sv
build/lp/rtl/bank/tl1_bank_retire_queue.sv
build/lp/rtl/bank/tl1_bank_miss_queue.sv
build/lp/rtl/bank/tl1_bank_fill.sv
build/lp/rtl/bank/tl1_bank_data_stage.sv
build/lp/rtl/tl1_bank.sv
tests/bank/tl1_bank_tb.sv
