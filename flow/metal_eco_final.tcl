# setup at SS and hold at FF, both loaded
set ::repair_corners {SS FF}
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# the frozen layout with the change's wiring spliced in
set ::clock_tree_built 1
read_libraries
read_def $layout/spliced.def
read_constraints
set_layer_settings
set_propagated_clock [all_clocks]
check_placement

# the parasitics at the kit's one extraction corner, read for both corners
proc extracted {} {
  global layout platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout/final.spef
  foreach name $::repair_corners {
    read_spef -corner $name $layout/final.spef
  }
}
extracted
reread_constraints
extracted

save_stage final
report_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $layout/final.v

# timing on the extracted wires: setup at SS, hold at FF
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
puts [format "figure final setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure final hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# shift mode on the same wires
read_sdc [string map {.func.sdc .shift.sdc} $::env(SDC)]
set_propagated_clock [all_clocks]
foreach name $::repair_corners {
  read_spef -corner $name $layout/final.spef
}
puts [format "figure final shift_setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure final shift_hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
