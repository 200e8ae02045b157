source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_stage power
set swapped [scan_swap scan_en]
puts "figure scan flops $swapped"

lassign [scan_open_gates scan_en] gates moved
puts "figure scan clock_gates $gates"
puts "figure scan clock_gates_enabled $moved"

save_stage scan
report_stage scan
