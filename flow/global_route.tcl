source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/route.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the report is written only where some gcell edge overflows
set congestion $layout/global_route.congestion.rpt
file delete -force $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing

save_stage global_route
report_stage global_route

# overflow by layer, and across the level's narrowest cut where it names one
report_layer_overflow global_route
if {[info exists route_cut_direction]} {
  report_cut_overflow global_route $route_cut_direction
}

# timing at the slow corner on global routes
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "figure global_route setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure global_route setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "figure global_route hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
