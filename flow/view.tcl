source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# one corner a session, since a view written with several loaded takes the slow clock-to-output; the
# constraints leave out the input drivers for timing views, which would count them into every arc
set view [dict get {SS slow TT typical FF fast} $corner]
set ::block_views 1
read_stage detail_place
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view $layout/${level}_$view.lib
