source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# the layout's view script up to the timing model: its last step measures one clock's arrival at
# a partition's port registers, for the top's tree to balance to, and finds none at the top's
# aclk registers
set view [dict get {SS slow TT typical FF fast} $corner]
set ::block_views 1
set ::clock_tree_built 1
read_stage final
set_propagated_clock [all_clocks]
read_spef $layout/final.spef

# the constraints as they stand, without the layout's tighter slew limit and free scan enable
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $layout/final.spef

# the view carries the tree's insertion delay in its arcs, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view $layout/${level}_$view.lib
