source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_stage power
set swapped [scan_swap scan_en]
puts "figure scan flops $swapped"

save_stage scan
report_stage scan
