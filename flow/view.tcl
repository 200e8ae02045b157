source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# one corner a session, since a view written with several loaded takes the slow clock-to-output; the
# constraints leave out the input drivers for timing views, which would count them into every arc
set view [dict get {SS slow TT typical FF fast} $corner]
set ::block_views 1
set ::clock_tree_built 1
read_stage final
set_propagated_clock [all_clocks]
read_spef $layout/final.spef
# the constraints as they stand, without the layout's tighter slew limit and free scan enable, since
# the view carries the pins' limits to the top; the loads that they set are timed rightly only
# once the parasitics are read after them
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $layout/final.spef
# the view carries the tree's insertion delay in its arcs, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view $layout/${level}_$view.lib

# mean insertion delay of the first clock to the registers at the signal ports, beside the view,
# which the top balances its tree to; clocks, the reset and the scan ports reach nearly every
# register and are left out
source $::env(FLOW_DIR)/lib/clock.tcl
set skipped {rst_n scan_en test_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
set clock_pins {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $skipped || [string match scan_* $name]} {
    continue
  }
  foreach cell [get_fanout -from $port -only_cells] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend clock_pins [get_full_name $cell]/CLK
    }
  }
}
foreach port [all_outputs] {
  if {[string match scan_* [get_full_name $port]]} {
    continue
  }
  foreach cell [get_fanin -to $port -only_cells] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend clock_pins [get_full_name $cell]/CLK
    }
  }
}
# registers of other clocks at the ports (the top's AXI4-Lite front end on aclk) are left out
set clock [get_name [lindex [all_clocks] 0]]
set latencies {}
foreach name [lsort -unique $clock_pins] {
  with_output_to_variable arrival {report_arrival [get_pins $name]}
  if {[string first "($clock ^)" $arrival] < 0 && [string first "($clock v)" $arrival] < 0} {
    continue
  }
  set latency [pin_latency [get_pins $name] $clock]
  if {$latency eq ""} {
    error "view: no arrival of $clock read at $name"
  }
  lappend latencies $latency
}
if {[llength $latencies] == 0} {
  error "view: no register at the signal ports"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set file [open $layout/${level}_$view.latency w]
puts $file [format "%s %.1f %d" $level $mean [llength $latencies]]
close $file
puts [format "figure view_%s port_register_latency_ps %.1f registers %d" $corner $mean [llength $latencies]]
