# setup at SS and hold at FF, both loaded
set ::repair_corners {SS FF}
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/repair.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

set ::clock_tree_built 1
read_stage eco
set_propagated_clock [all_clocks]

# every free site of every row gets a filler; decap cells could break spacing to the routed wires,
# so only the plain fillers are used
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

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
# the loads that the constraints set are timed rightly only once the parasitics are read after them
reread_constraints
extracted

# the paths between ports that were fitted by hand get their last thresholds on the extracted wires
foreach port $port_paths {
  fit_port_path $port 1
}

save_stage final
report_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $layout/final.v

# timing on the extracted wires: setup at SS, hold at FF
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
puts [format "figure final setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure final setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "figure final hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# shift mode on the same wires, for comparison with sign-off's extraction
read_sdc [string map {.func.sdc .shift.sdc} $::env(SDC)]
set_propagated_clock [all_clocks]
foreach name $::repair_corners {
  read_spef -corner $name $layout/final.spef
}
puts [format "figure final shift_setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure final shift_hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
