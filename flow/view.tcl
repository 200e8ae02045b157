source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# one corner a session, since a view written with several loaded takes the slow clock-to-output; the
# constraints leave out the input drivers for timing views, which would count them into every arc
set view [dict get {SS slow TT typical FF fast} $corner]
set ::block_views 1
set ::clock_tree_built 1
read_stage final
set_propagated_clock [all_clocks]
read_spef $layout/final.spef
# the constraints as they stand, without the layout's tighter slew limit and free scan enable, since
# the view carries the pins' limits to the top; the loads that they set are timed rightly only
# once the parasitics are read after them
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $layout/final.spef
# the view carries the tree's insertion delay in its arcs, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view $layout/${level}_$view.lib
