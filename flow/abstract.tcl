source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# the slow corner alone is loaded, so the view has its delays only; the constraints leave out the input
# drivers for timing views, which would count them into every arc
set ::block_views 1
read_stage detail_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $layout/$level.lef
write_timing_model -library_name ${level}_slow $layout/${level}_slow.lib
