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

# report text
# The timer's with_output_to_variable runs its body in a scope of its own and drops its errors.
# Here the body runs in the caller's scope, and an error stops the run.
proc captured {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  if {$status} {
    return -options $options $result
  }
  return $text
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

# a name in the parasitics that the netlists lack draws a warning and leaves its net bare, so the
# warnings are kept and counted
set spef_warnings {}
proc read_parasitics {} {
  set messages [captured {
    read_spef $::env(FLAT_SPEF)
    dict for {instance spef} $::copies {
      read_spef -path $instance $spef
    }
  }]
  foreach line [split $messages \n] {
    if {[string match Warning* $line] && $line ni $::spef_warnings} {
      lappend ::spef_warnings $line
    }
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
# A driver left bare by the parasitics is explained only when it is on no net, or when no other
# pin, port or partition pin is on its net across the hierarchy, since the router draws no wire for
# it. Unused SRAM read bits and adder outputs are such drivers. Every other bare or partly bare
# driver fails the check.
foreach line $spef_warnings {
  puts $line
}
figure spef_warnings all [llength $spef_warnings]

proc wireless {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} {
    return 0
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    return 0
  }
  set others 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[$pins next] ne $pin} {
      incr others
    }
  }
  $pins finish
  set terms [$net term_iterator]
  if {[$terms has_next]} {
    incr others
  }
  $terms finish
  return [expr {$others == 0}]
}

set annotation [captured { report_parasitic_annotation -report_unannotated }]
set bare {}
set partial {}
set section none
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section bare
    figure unannotated_drivers all $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    figure partially_unannotated_drivers all $count
  } elseif {$section eq "bare" && [regexp {^ (\S+)$} $line -> name]} {
    lappend bare $name
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}
figure unannotated_listed all [llength $bare]
set explained {}
set unexplained {}
foreach name $bare {
  if {[wireless $name]} {
    set pin [get_pins $name]
    set kind [get_property [get_cells -of_objects $pin] ref_name]/[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    dict incr explained $kind
  } else {
    lappend unexplained $name
  }
}
dict for {kind count} $explained {
  puts [format "driver without wire: %5d  %s" $count $kind]
}
figure unannotated_without_wire all [tcl::mathop::+ 0 {*}[dict values $explained]]
figure unannotated_unexplained all [llength $unexplained]
foreach name [lrange $unexplained 0 [expr {$path_count - 1}]] {
  puts "driver without parasitics: $name"
}
foreach name [lrange $partial 0 [expr {$path_count - 1}]] {
  puts "driver with partial parasitics: $name"
}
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
set top_port_registers {}
foreach cell [get_fanout -from $inputs -flat -only_cells -endpoints_only -trace_arcs enabled] {
  dict set top_port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only -trace_arcs enabled] {
  dict set top_port_registers [get_full_name $cell] 1
}

# partition pins
# A pin beside a clock network pin is a partition's clock pin, and the loads just inside it give
# the clock's arrival at the partition. A pin beside a held pin carries no path.
set partition_pins {}
set clock_entries {}
foreach instance [dict keys $copies] {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set inside [get_fanout -from $pin -flat -levels 1]
    set neighbours [concat [get_fanin -to $pin -flat -levels 1] $inside]
    if {1 in [lmap leaf $neighbours { sta::is_clock $leaf }]} {
      foreach leaf $inside {
        if {[get_property $leaf direction] eq "input" && [string match $instance/* [get_full_name $leaf]]} {
          dict lappend clock_entries $instance $leaf
        }
      }
    } elseif {[lsearch -regexp [lmap leaf $neighbours { sta::pin_sim_logic_value $leaf }] {^[01]$}] < 0} {
      lappend partition_pins $pin
    }
  }
}
figure partition_pins all [llength $partition_pins]
foreach instance [dict keys $copies] {
  figure partition_clock_loads $instance [expr {[dict exists $clock_entries $instance] ? [llength [dict get $clock_entries $instance]] : 0}]
}

# a register is at a partition's ports when a path that it launches or captures passes one of
# the partition's pins
set port_registers $top_port_registers
foreach cell [get_fanout -from $partition_pins -flat -only_cells -endpoints_only -trace_arcs enabled] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to $partition_pins -flat -only_cells -startpoints_only -trace_arcs enabled] {
  dict set port_registers [get_full_name $cell] 1
}

# clock latency of every register
# a clock's latency at a pin is midway between its early and late arrival of the clock's rising
# edge, and a register that no clock's rising edge reaches is counted apart
set edges {}
foreach clock [all_clocks] {
  dict set edges [get_name $clock] [$clock time rise]
}
proc clock_latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source] && [dict exists $::edges $source]} {
        dict lappend arrivals $source [expr {[$path arrival] - [dict get $::edges $source]}]
      }
    }
    $paths finish
  }
  set latencies {}
  dict for {source times} $arrivals {
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    dict set latencies $source [sta::time_sta_ui $middle]
  }
  return $latencies
}

set latencies {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocked [clock_latencies $pin]
  if {[dict size $clocked] == 0} {
    incr unclocked
    continue
  }
  set register [get_full_name [$pin instance]]
  dict for {source latency} $clocked {
    dict set latencies $source $register $latency
  }
}
figure unclocked_registers all $unclocked

set entries {}
dict for {instance leaves} $clock_entries {
  foreach leaf $leaves {
    dict for {source latency} [clock_latencies $leaf] {
      dict lappend entries $source $instance $latency
    }
  }
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc group_of {register} {
  if {[regexp {^([^/]+)/} $register -> instance] && [dict exists $::copies $instance]} {
    return $instance
  }
  return top
}

proc report_group {subject values mean port_mean} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  figure group_registers $subject [llength $values]
  figure group_min_ps $subject [format %.1f $low]
  figure group_mean_ps $subject [format %.1f [average $values]]
  figure group_max_ps $subject [format %.1f $high]
  figure group_spread_ps $subject [format %.1f [expr {$high - $low}]]
  figure group_offset_ps $subject [format %.1f [expr {max($high - $mean, $mean - $low)}]]
  figure group_port_offset_ps $subject [format %.1f [expr {max($high - $port_mean, $port_mean - $low)}]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $latencies $name]} {
    figure clock_registers $name 0
    continue
  }
  set clocked [dict get $latencies $name]
  set mean [average [dict values $clocked]]
  figure clock_registers $name [dict size $clocked]
  figure clock_mean_ps $name [format %.1f $mean]

  # registers at the top's ports
  # the port budgets count from the mean arrival at every register of the clock, so the check
  # holds these registers to that mean
  set ports {}
  dict for {register latency} $clocked {
    if {[dict exists $top_port_registers $register]} {
      lappend ports [list $register $latency [expr {$latency - $mean}]]
    }
  }
  figure port_registers $name [llength $ports]
  if {[llength $ports] > 0} {
    set values [lmap entry $ports { lindex $entry 1 }]
    figure port_insertion_min_ps $name [format %.1f [tcl::mathfunc::min {*}$values]]
    figure port_insertion_mean_ps $name [format %.1f [average $values]]
    figure port_insertion_max_ps $name [format %.1f [tcl::mathfunc::max {*}$values]]
    set ranked [lsort -real -decreasing -index 0 [lmap entry $ports { list [expr {abs([lindex $entry 2])}] {*}$entry }]]
    figure port_skew_ps $name [format %.1f [lindex $ranked 0 0]]
    set port_mean [average $values]
    set farthest [expr {max([tcl::mathfunc::max {*}$values] - $port_mean, $port_mean - [tcl::mathfunc::min {*}$values])}]
    figure port_skew_from_port_mean_ps $name [format %.1f $farthest]
    puts "port registers of $name farthest from the mean of $name's [dict size $clocked] registers ([format %.1f $mean] ps):"
    foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
      lassign $entry distance register latency offset
      puts [format "  %8.1f ps  %+8.1f ps  %s" $latency $offset $register]
    }
  }

  # registers at the top's and the partitions' ports by group
  set groups {}
  dict for {register latency} $clocked {
    if {[dict exists $port_registers $register]} {
      dict lappend groups [group_of $register] $latency
    }
  }
  set everything [concat {*}[dict values $groups]]
  figure group_registers $name:all [llength $everything]
  if {[llength $everything] == 0} {
    continue
  }
  set port_mean [average $everything]
  foreach group [concat top [dict keys $copies]] {
    if {[dict exists $groups $group]} {
      report_group $name:$group [dict get $groups $group] $mean $port_mean
    }
  }
  report_group $name:all $everything $mean $port_mean

  # insertion inside each partition, from its clock pin to its port registers
  if {![dict exists $entries $name]} {
    continue
  }
  dict for {instance arrivals} [dict get $entries $name] {
    set pin [average $arrivals]
    figure partition_clock_pin_ps $name:$instance [format %.1f $pin]
    if {[dict exists $groups $instance]} {
      set inside [lmap latency [dict get $groups $instance] { expr {$latency - $pin} }]
      figure partition_insertion_min_ps $name:$instance [format %.1f [tcl::mathfunc::min {*}$inside]]
      figure partition_insertion_mean_ps $name:$instance [format %.1f [average $inside]]
      figure partition_insertion_max_ps $name:$instance [format %.1f [tcl::mathfunc::max {*}$inside]]
    }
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
    set paths [captured { report_checks -path_delay $side -path_group [list $group] -group_path_count 2 -format full_clock_expanded }]
    puts $paths
    if {[regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty$} $paths -> uncertainty]} {
      figure ${check}_uncertainty_ps $subject [format %.1f [expr {abs($uncertainty)}]]
    }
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

# inputs that reach a partition's registers from a top port with no register between
# The top launches them from its own reference register, and a partition's constraints count
# their minimum delay from the partition's reference register, the one nearest the mean arrival
# of all its registers. The partition's own sign-off holds its registers against that
# reference's early arrival inside the partition, and the top adds the late arrival at the
# partition's clock pin. The offset by which the launch stands before that reference is
#   late arrival at the clock pin + early arrival of the reference from the pin - launch
# and a minimum input delay of minus the offset makes the partition's own hold check hold at
# the top.
proc clock_arrival {pin side source} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $source} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {[llength $times] == 0} {
    return {}
  }
  return [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
}

proc port_launch {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    lappend times [[$paths next] arrival]
  }
  $paths finish
  return [tcl::mathfunc::min {*}$times]
}

set clock_name [get_name [lindex [all_clocks] 0]]
set references {}
if {[dict exists $latencies $clock_name] && [dict exists $entries $clock_name]} {
  set partition_latencies {}
  dict for {register latency} [dict get $latencies $clock_name] {
    set group [group_of $register]
    if {$group ne "top"} {
      dict lappend partition_latencies $group [list $register $latency]
    }
  }
  dict for {instance members} $partition_latencies {
    if {![dict exists $entries $clock_name $instance]} {
      continue
    }
    set mean [average [lmap member $members { lindex $member 1 }]]
    set nearest [lindex [lsort -real -index 1 [lmap member $members { list [lindex $member 0] [expr {abs([lindex $member 1] - $mean)}] }]] 0 0]
    set reference [lindex [get_pins -of_objects [get_cells $nearest] -filter "direction == input && is_clock == 1"] 0]
    if {$reference eq ""} {
      set reference [lindex [lsearch -all -inline [all_registers -edge_triggered -clock_pins] $nearest/*] 0]
    }
    set pin_early {}
    set pin_late {}
    foreach leaf [dict get $clock_entries $instance] {
      lappend pin_early [clock_arrival $leaf min $clock_name]
      lappend pin_late [clock_arrival $leaf max $clock_name]
    }
    set reference_early [clock_arrival [get_pins [get_full_name $reference]] min $clock_name]
    if {$reference_early eq "" || [llength [concat {*}$pin_early]] == 0} {
      error "no arrival of $clock_name at the reference register $nearest of $instance"
    }
    dict set references $instance [list [tcl::mathfunc::max {*}[concat {*}$pin_late]] \
      [expr {$reference_early - [tcl::mathfunc::min {*}[concat {*}$pin_early]]}] $nearest]
  }
}

set straight_offsets {}
set straight_slacks {}
foreach port $inputs {
  set bus [regsub {\[\d+\]$} [get_name $port] {}]
  foreach path_end [find_timing_paths -path_delay min -from $port -group_path_count 100000 -endpoint_path_count 1] {
    set group [group_of [get_full_name [[[$path_end vertex] pin] instance]]]
    if {$group eq "top" || ![dict exists $references $group]} {
      continue
    }
    lassign [dict get $references $group] pin_late reference_inside
    set offset [expr {$pin_late + $reference_inside - [port_launch $port]}]
    set key $bus:$group
    if {![dict exists $straight_offsets $key] || $offset > [dict get $straight_offsets $key]} {
      dict set straight_offsets $key $offset
    }
    if {![dict exists $straight_slacks $key] || [$path_end slack] < [dict get $straight_slacks $key]} {
      dict set straight_slacks $key [$path_end slack]
    }
  }
}
dict for {instance reference} $references {
  lassign $reference pin_late reference_inside nearest
  puts "reference register of $instance: $nearest, [picoseconds $reference_inside] ps after the early arrival at its clock pin; late arrival at the pin [picoseconds $pin_late] ps"
}
dict for {key offset} $straight_offsets {
  figure port_hold_offset_ps $key [picoseconds $offset]
  figure port_hold_slack_ps $key [picoseconds [dict get $straight_slacks $key]]
}
figure port_hold_groups all [dict size $straight_offsets]

# slew, capacitance and fanout
# Every violator is listed with its figure and limit, and any other line of the report that
# is not a title or a heading stops the run. The report leaves a fanout slack of -1 blank.
set report [captured { report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1000000 }]
puts $report

# the counts come after the report, because the timer crashes on a fanout count taken before
# any fanout check has run
set rules {max_slew {max slew} max_capacitance {max capacitance} max_fanout {max fanout}}
foreach rule [dict keys $rules] {
  figure ${rule}_violators all [sta::${rule}_violation_count]
}

set units [dict create max_slew [sta::unit_scale_abbrev_suffix time] \
  max_capacitance [sta::unit_scale_abbrev_suffix capacitance] max_fanout -]
set rule none
set listed {max_slew 0 max_capacitance 0 max_fanout 0}
foreach line [split $report \n] {
  set titled [lsearch -exact [dict values $rules] $line]
  if {$titled >= 0} {
    set rule [lindex [dict keys $rules] $titled]
  } elseif {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:-?[\d.]+ )?\(VIOLATED\)$} $line -> pin limit value]} {
    if {$rule eq "none"} {
      error "design rule violator before any title: $line"
    }
    puts "violator $rule $pin $value $limit [dict get $units $rule]"
    dict incr listed $rule
  } elseif {[string trim $line] ne "" && ![regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] && ![regexp {^-+$} $line]} {
    error "unread line in the design rule report: $line"
  }
}
dict for {rule count} $listed {
  figure ${rule}_listed all $count
}

figure complete all 1
