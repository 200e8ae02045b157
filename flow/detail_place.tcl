source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/repair.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_stage global_place
estimate_parasitics -placement

# a buffer at every port, so that no port's wire meets logic inside; held inputs have theirs
if {$hold_input_buffers} {
  buffer_ports -outputs
} else {
  buffer_ports -inputs -outputs
}
if {[llength $port_paths]} {
  split_port_path_input $port_path_input $port_paths $port_path_buffer
}
repair_design
foreach tie [get_lib_pins {*/TIELOx1_ASAP7_75t_*/L */TIEHIx1_ASAP7_75t_*/H}] {
  repair_tie_fanout -separation 2 $tie
}
repair_timing -setup
join_level_group
detailed_placement
optimize_mirroring
check_placement

# supplies of the cells that repair added
global_connect

save_stage detail_place
report_stage detail_place

# timing at the slow corner on estimated wires, and congestion by a global route
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
# the report is written only where some gcell edge overflows
set congestion $layout/detail_place.congestion.rpt
file delete -force $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
set edges 0
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  foreach line [split [read $report] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
      incr edges
      incr overflow $tracks
    }
  }
  close $report
}
puts "figure detail_place overflow_edges $edges"
puts "figure detail_place overflow_tracks $overflow"
