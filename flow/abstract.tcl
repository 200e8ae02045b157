source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_stage final
write_abstract_lef -bloat_occupied_layers $layout/$level.lef
