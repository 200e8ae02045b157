# setup is repaired at SS and hold at FF, both loaded
set ::repair_corners {SS FF}
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/route.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set cells_before [llength [[ord::get_db_block] getInsts]]

# the report is written only where some gcell edge overflows
set congestion $layout/global_route.congestion.rpt
file delete -force $congestion
pin_access
global_route -allow_congestion -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing
reread_constraints
estimate_parasitics -global_routing
puts [format "figure global_route before_repair setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure global_route before_repair hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# repair on the global routes' parasitics: slews and loads, then setup, then hold; each round
# legalises the changed cells and routes again only the nets that moved
proc legalise_and_reroute {} {
  global_route -start_incremental
  join_level_group
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
repair_design
legalise_and_reroute
repair_timing -setup
legalise_and_reroute
repair_timing -hold -hold_margin $hold_margin
legalise_and_reroute
check_placement
global_connect
puts [format "figure global_route cells_added %d" [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]]

save_stage global_route
write_guides $layout/global_route.guide
report_stage global_route

# overflow by layer, and across the level's narrowest cut where it names one
report_layer_overflow global_route
if {[info exists route_cut_direction]} {
  report_cut_overflow global_route $route_cut_direction
}
# and inside the regions that the level names, such as the top's streets and strips
if {[info procs route_regions] ne ""} {
  source $::env(PLAN)
  foreach {name box} [route_regions $plan] {
    report_box_overflow global_route $name {*}$box
  }
}

# timing on global routes: setup at SS, hold at FF
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
puts [format "figure global_route setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure global_route setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "figure global_route hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
