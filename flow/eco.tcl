# setup is repaired at SS and hold at FF, both loaded
set ::repair_corners {SS FF}
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/lib/repair.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# the routed layout, timed on its own extracted wires
set ::clock_tree_built 1
read_stage detail_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc extracted {} {
  global layout platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout/eco.spef
  foreach name $::repair_corners {
    read_spef -corner $name $layout/eco.spef
  }
}
extracted
reread_constraints
extracted
puts [format "figure eco before setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure eco before hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# the level's own clock fixes, where it has any
if {[file exists $::env(FLOW_DIR)/$level/eco.tcl]} {
  source $::env(FLOW_DIR)/$level/eco.tcl
}

# shift mode clocks the front end through the test clock mux, which the functional constraints
# hold on aclk, so hold is repaired once more with the shift constraints loaded
proc read_shift_constraints {allowance} {
  if {$allowance} {
    set ::port_hold_allowance $::shift_port_hold_allowance
  }
  read_sdc [string map {.func.sdc .shift.sdc} $::env(SDC)]
  unset -nocomplain ::port_hold_allowance
  set_propagated_clock [all_clocks]
}

proc repair_shift_hold {} {
  global hold_margin
  read_shift_constraints 0
  repair_timing -hold -hold_margin $hold_margin
  reread_constraints
}

# a level that sets shift_port_hold_allowance has the hold of its inputs' paths into registers
# judged in shift mode at the corner that it names against a launch that much earlier, which its
# shift constraints read as port_hold_allowance; each path under the margin there gets a buffer at
# its register's pin, so that no part of an input's tree that other paths share is delayed
proc allowance_misses {margin} {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $::shift_allowance_corner \
      -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $path slack] < $margin && ![get_property $pin is_port]} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

proc pad_input_hold {} {
  global hold_margin
  if {![info exists ::shift_port_hold_allowance]} {
    return
  }
  read_shift_constraints 1
  set block [ord::get_db_block]
  set padded 0
  for {set step 0} {$step < 6} {incr step} {
    set pins [allowance_misses $hold_margin]
    if {[llength $pins] == 0} {
      break
    }
    foreach name $pins {
      set box [[$block findInst [get_full_name [[get_pins $name] instance]]] getBBox]
      insert_buffer -load_pins [get_pins $name] -buffer_cell $::shift_pad_buffer \
        -location [list [um [$box xMin]] [um [$box yMin]]]
      incr padded
    }
  }
  puts [format "figure eco shift_input_pads %d left %d" $padded [llength [allowance_misses $hold_margin]]]
  reread_constraints
}

# repair on the extracted wires; the cells that it adds are legalised and every signal net is
# routed again, which the router does in a few minutes at this size
repair_design {*}$repair_design_options
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
pad_input_hold
foreach port $port_paths {
  fit_port_path $port 0
}
join_level_group
detailed_placement
check_placement
global_connect
puts [format "figure eco cells_added %d" [expr {[llength [$block getInsts]] - $cells_before}]]

proc route_again {} {
  global layout route_adjustments signal_layers
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_report_file $layout/eco.congestion.rpt
  lassign [split $signal_layers -] bottom top
  detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc $layout/eco.drc.rpt \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1
}

proc cell_masters {} {
  return [lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] [[$inst getMaster] getName]}]
}

# a repair that changes no cell can still take the wires off the nets that it tried
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

route_again

# the cells that repair added had no wires when it judged them: two further rounds on the new
# wires mend any slew, load, setup or hold miss that they left, to the flow's margins, and route
# again where they changed a cell; at the top a buffer can be legalised far from its net, into
# another strip. After those, rounds go on only while the last routing misses a limit itself,
# so that the stage never ends on a routing that it has not judged: with three rounds and no
# judgement the final bank's last routing left a 204 ps slew inside it. Each routing moves hold
# by a few ps, so rounds to the margins alone would never end
proc failing_endpoints {delay} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    # a lockup latch that borrows time ends at exactly zero
    if {$name ni $::port_paths && [get_property $path slack] < 0} {
      lappend names $name
    }
  }
  return [llength [lsort -unique $names]]
}

# the paths between ports that are fitted by hand are left to sign-off: with SS and FF loaded
# together the flow counts their budgets from another reference register than sign-off does at
# each corner, and the two read l2_req_valid's setup up to 88 ps apart
proc routing_misses {} {
  set misses [expr {[failing_endpoints max] + [failing_endpoints min]}]
  # sign-off derates slews by 5%, so the constraints' 200 ps is judged as 190
  set_max_transition 190 [current_design]
  incr misses [sta::max_slew_violation_count]
  incr misses [sta::max_capacitance_violation_count]
  read_shift_constraints 0
  incr misses [failing_endpoints min]
  if {[info exists ::shift_port_hold_allowance]} {
    read_shift_constraints 1
    incr misses [llength [allowance_misses 0]]
  }
  reread_constraints
  return $misses
}

set rounds 0
set settled 0
while {$rounds < 5} {
  extracted
  if {$rounds >= 2 && [routing_misses] == 0} {
    set settled 1
    break
  }
  set masters [cell_masters]
  if {[info procs level_eco_round] ne "" && $rounds < 2} {
    level_eco_round
  }
  repair_design {*}$repair_design_options
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  repair_shift_hold
  pad_input_hold
  foreach port $port_paths {
    fit_port_path $port 1
  }
  if {[cell_masters] eq $masters && [unwired_nets] == 0} {
    set settled 1
    break
  }
  join_level_group
  detailed_placement
  check_placement
  global_connect
  route_again
  incr rounds
}
if {!$settled} {
  extracted
  set settled [expr {[routing_misses] == 0}]
}
set unwired [unwired_nets]
if {$unwired > 0} {
  error "eco: $unwired signal nets have no wires"
}
puts "figure eco slew_rounds $rounds"
puts "figure eco settled $settled"
check_antennas -report_file $layout/eco.antenna.rpt

save_stage eco
report_stage eco

set markers 0
if {[file exists $layout/eco.drc.rpt]} {
  set report [open $layout/eco.drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "figure eco router_markers $markers"
