source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/route.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

set ::clock_tree_built 1
read_stage global_route
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "detail_route: the database holds no global routes"
}

# signal and clock wires stay within the level's signal layers
lassign [split $signal_layers -] bottom top
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $layout/detail_route.drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1

# the kit's technology file states no antenna rules, so this reports what it finds and repairs nothing
check_antennas -report_file $layout/detail_route.antenna.rpt

save_stage detail_route

set markers 0
if {[file exists $layout/detail_route.drc.rpt]} {
  set report [open $layout/detail_route.drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "figure detail_route router_markers $markers"
