set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set path_count 10

proc figure {name subject value} {
  puts "figure $name $subject $value"
}

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# cell views of one corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] {
      if {![string match *250407* $lib]} {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# the SRAMs have a typical view only, read at every corner
set memories {fakeram_32x46 fakeram_256x128 fakeregfile_64x64}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# netlists of every level
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# partition copies
# every hierarchical instance of the top must be a listed copy, or its wires would go unread
set copies [dict create {*}$::env(FLAT_PARTITIONS)]
foreach instance [dict keys $copies] {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell is_hierarchical] != 1} {
    error "partition instance $instance is missing from $top"
  }
  figure partition $instance [get_property $cell ref_name]
}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell is_hierarchical] == 1 && ![dict exists $copies [get_full_name $cell]]} {
    error "hierarchical instance [get_full_name $cell] has no parasitics listed"
  }
}
figure partitions all [dict size $copies]

proc read_parasitics {} {
  read_spef $::env(FLAT_SPEF)
  dict for {instance spef} $::copies {
    read_spef -path $instance $spef
  }
}

# constraints
# the port budgets are measured on the extracted clock tree, so the parasitics come first;
# the loads that the constraints set are timed rightly only once the parasitics are read again
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics
set_propagated_clock [all_clocks]

# clock gates held open
# OpenSTA passes no rising edge through a clock gate (the kit's ICG cells) whose enable or test
# enable is held at 1, and would leave every register behind it unclocked. Where an input held by
# case analysis reaches such a gate, the input is released and its value held instead at every
# constant load pin in its fan-out except the gates' own and those of the buffers on the way
set released {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    continue
  }
  set held {}
  set gates 0
  foreach pin [get_fanout -from $port -flat -trace_arcs all] {
    if {![$pin is_leaf] || ![$pin is_load]} {
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    set cell [[$pin instance] liberty_cell]
    if {$value ni {0 1} || $cell eq "NULL"} {
      continue
    }
    if {[string match ICG* [$cell name]]} {
      incr gates [expr {$value == 1}]
    } elseif {![$cell is_buffer] && ![$cell is_inverter]} {
      dict lappend held $value $pin
    }
  }
  if {$gates > 0} {
    unset_case_analysis $port
    lappend released [get_name $port]
    dict for {value pins} $held {
      set_case_analysis $value $pins
    }
    figure clock_gates_opened [get_name $port] $gates
  }
}

# the partitions' own constraints derate their typical-only SRAM views by 10%, which the
# top's constraints cannot name; the flat run keeps that derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells [lmap memory $memories { string cat */ $memory }]]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells [lmap memory $memories { string cat */ $memory }]]

# parasitic annotation
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation not reported"
}
figure unannotated_drivers all $unannotated
figure nets all [llength [get_nets -hierarchical *]]

# clocks and overall slack
foreach clock [all_clocks] {
  figure period_ps [get_name $clock] [picoseconds [$clock period]]
}
report_worst_slack -max
report_worst_slack -min

# registers on port paths
# inputs held by case analysis, or released above, reach every scan flip-flop's enable and
# are no port path
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $released && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach cell [get_fanout -from $inputs -flat -only_cells -endpoints_only -trace_arcs enabled] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only -trace_arcs enabled] {
  dict set port_registers [get_full_name $cell] 1
}

# clock latency of every register
# a register's latency is midway between its early and late arrival of a clock's rising edge; a
# register that no clock's rising edge reaches is counted apart
set edges {}
foreach clock [all_clocks] {
  dict set edges [get_name $clock] [$clock time rise]
}
set latencies {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source] && [dict exists $edges $source]} {
        dict lappend arrivals $source [expr {[$path arrival] - [dict get $edges $source]}]
      }
    }
    $paths finish
  }
  if {[dict size $arrivals] == 0} {
    incr unclocked
    continue
  }
  set register [get_full_name [$pin instance]]
  dict for {source times} $arrivals {
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    dict set latencies $source $register [sta::time_sta_ui $middle]
  }
}
figure unclocked_registers all $unclocked

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $latencies $name]} {
    figure clock_registers $name 0
    continue
  }
  set clocked [dict get $latencies $name]
  set mean [expr {[tcl::mathop::+ {*}[dict values $clocked]] / [dict size $clocked]}]
  set ports {}
  dict for {register latency} $clocked {
    if {[dict exists $port_registers $register]} {
      lappend ports [list $register $latency [expr {$latency - $mean}]]
    }
  }
  figure clock_registers $name [dict size $clocked]
  figure clock_mean_ps $name [format %.1f $mean]
  figure port_registers $name [llength $ports]
  if {[llength $ports] == 0} {
    continue
  }
  set values [lmap entry $ports { lindex $entry 1 }]
  figure port_insertion_min_ps $name [format %.1f [tcl::mathfunc::min {*}$values]]
  figure port_insertion_mean_ps $name [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  figure port_insertion_max_ps $name [format %.1f [tcl::mathfunc::max {*}$values]]
  set ranked [lsort -real -decreasing -index 0 [lmap entry $ports { list [expr {abs([lindex $entry 2])}] {*}$entry }]]
  figure port_skew_ps $name [format %.1f [lindex $ranked 0 0]]
  puts "port registers of $name farthest from the mean of $name's [dict size $clocked] registers ([format %.1f $mean] ps):"
  foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
    lassign $entry distance register latency offset
    puts [format "  %8.1f ps  %+8.1f ps  %s" $latency $offset $register]
  }
}

# slack by path group
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set subject [string map {" " _} $group]
  foreach {side check} {max setup min hold} {
    set worst [lmap path_end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1] {
      $path_end slack
    }]
    if {[llength $worst] == 0} {
      if {$group in $clock_names} {
        figure ${check}_wns_ps $subject none
      }
      continue
    }
    set failing [lmap path_end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      $path_end slack
    }]
    set total 0.0
    set count 0
    foreach slack $failing {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
    figure ${check}_wns_ps $subject [picoseconds [lindex $worst 0]]
    figure ${check}_tns_ps $subject [picoseconds $total]
    figure ${check}_failing_endpoints $subject $count
    report_checks -path_delay $side -path_group [list $group] -group_path_count 2 -format full_clock_expanded
  }
}

# paths across partition boundaries
set boundary {}
foreach instance [dict keys $copies] {
  set pins [get_pins -of_objects [get_cells $instance]]
  set boundary [concat $boundary $pins]
  foreach {side check} {max setup min hold} {
    set worst [lmap path_end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
      $path_end slack
    }]
    if {[llength $worst] == 0} {
      figure boundary_${check}_wns_ps $instance none
    } else {
      figure boundary_${check}_wns_ps $instance [picoseconds [tcl::mathfunc::min {*}$worst]]
    }
  }
}
if {[llength $boundary]} {
  foreach side {max min} {
    report_checks -path_delay $side -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
      -sort_by_slack -format end
    report_checks -path_delay $side -through $boundary -group_path_count 3 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded
  }
}

# slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count $path_count
figure max_slew_violators all [sta::max_slew_violation_count]
figure max_capacitance_violators all [sta::max_capacitance_violation_count]
figure max_fanout_violators all [sta::max_fanout_violation_count]

figure complete all 1
