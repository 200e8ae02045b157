source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# one corner a session, since with several loaded the latencies of generated clocks mix corners
read_libraries
puts "handoff: libraries read"

read_verilog $::env(NETLIST)
link_design $level

# the constraints measure the clock arrival on the extracted tree, so the parasitics come first;
# the loads that the constraints set are timed rightly only once the parasitics are read again
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
