source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/grid.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_stage floorplan
if {$outline eq "top"} {
  source $::env(FLOW_DIR)/$level/grid.tcl
} else {
  partition_grid $macros $macro_halo
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage power
