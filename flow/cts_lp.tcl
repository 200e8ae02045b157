# setup is repaired at SS and hold at FF, both loaded
set ::repair_corners {SS FF}
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/lib/clock_lp.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_stage detail_place
set cells_before [llength [[ord::get_db_block] getInsts]]

# the level's own tree, with each SRAM's clock gate hung where the other revisions hang the SRAM
estimate_parasitics -placement
source $::env(FLOW_DIR)/$level/clock.tcl
centre_leaf_buffers [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
join_level_group
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
reread_constraints
estimate_parasitics -placement

# setup, then hold; the SRAMs' 50 ps of hold is in their views, so the margin stays small
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_level_group
detailed_placement
optimize_mirroring
check_placement

# supplies of the cells that the tree and repair added
global_connect

save_stage cts
report_stage cts
puts [format "figure cts cells_added %d" [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]]

# timing with propagated clocks on estimated wires: setup at SS, hold at FF
estimate_parasitics -placement

# the tree as built
set latencies [register_latencies clk]
set values [dict values $latencies]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "figure cts registers %d" [llength $values]]
puts [format "figure cts insertion_mean_ps %.1f" $mean]
puts [format "figure cts insertion_min_ps %.1f" [tcl::mathfunc::min {*}$values]]
puts [format "figure cts insertion_max_ps %.1f" [tcl::mathfunc::max {*}$values]]
puts [format "figure cts latency_spread_ps %.1f" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
foreach entry $macro_clocks {
  lassign $entry iterm net distance
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set latency [pin_latency [get_pins $pin] clk]
  puts [format "figure cts macro_clock %s latency_ps %.1f offset_ps %.1f stub_um %.1f" \
    $pin $latency [expr {$latency - $mean}] [um $distance]]
}

# each gate's enable against the gate's setup at its clock pin, at SS
foreach entry $macro_clocks {
  set gate [clock_gate_behind [lindex $entry 0]]
  set name [$gate getName]
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $name/ENA]] 0]
  if {$path eq ""} {
    error "clock: no path to $name/ENA"
  }
  report_checks -path_delay max -to [get_pins $name/ENA] -format full_clock_expanded
  puts [format "figure cts gate_enable %s slack_ps %.1f" $name [get_property $path slack]]
}

report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "figure cts setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure cts setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "figure cts hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
