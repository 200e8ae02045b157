source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_stage scan

# a first placement by wire length alone gives the locations that the chains follow
global_placement -density $place_density -overflow $place_overflow -skip_routability

# spare clusters over the placed logic, off the chains but on the enable and the clock
set spares [insert_spares]

# chains by location, then the enable's buffer tree over the placed sinks
scan_stitch $scan_chains $scan_clocks $scan_max_length $scan_lockup $scan_buffer
scan_enable_tree scan_en $scan_buffer $scan_fanout

join_level_group

# the spares, and the partitions' inputs each through a buffer at its pin, are legalized and held
# before placement by timing
set held $spares
if {$hold_input_buffers} {
  lappend held {*}[buffer_inputs_at_pins $input_buffer]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# placement by timing and congestion, from there
global_placement -incremental {*}$place_options -density $place_density -overflow $place_overflow

# supplies of the cells that repair added
global_connect

save_stage global_place
report_stage global_place
estimate_parasitics -placement
report_worst_slack -max
report_tns
