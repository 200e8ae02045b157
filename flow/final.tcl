source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

set ::clock_tree_built 1
read_stage eco
set_propagated_clock [all_clocks]

# every free site of every row gets a filler; decap cells could break spacing to the routed wires,
# so only the plain fillers are used
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

save_stage final
report_stage final

# the netlist without fillers and taps, and the parasitics at the kit's one extraction corner
write_verilog -remove_cells {FILLER* TAPCELL*} $layout/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/final.spef
# the loads that the constraints set are timed rightly only once the parasitics are read after them
reread_constraints
read_spef $layout/final.spef

# timing at the slow corner on the extracted wires
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
puts [format "figure final setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure final setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "figure final slow_hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
