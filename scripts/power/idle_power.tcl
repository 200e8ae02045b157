proc fail {message} {
  puts "idle_power: FAIL, $message"
  exit 1
}

proc has_liberty {inst} {
  expr {[get_property $inst liberty_cell] ni {"" NULL}}
}

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

if {[catch {

  # inputs
  foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_SDC POWER_VCD POWER_SCOPE POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  }
  foreach file [concat $::env(POWER_LIBS) $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_VCD)] {
    if {![file readable $file]} { fail "$file is missing" }
  }
  set out $::env(POWER_OUT)
  file mkdir $out
  # pins that the simulation does not reach, as a share of every signal pin of a cell
  set unannotated_limit_pct 1.0
  # a clock in the VCD may differ from its constraint by this share
  set clock_tolerance 0.01

  # design at the typical corner
  foreach lib $::env(POWER_LIBS) { read_liberty $lib }
  read_db $::env(POWER_ODB)
  read_spef $::env(POWER_SPEF)
  with_output_to_variable parasitics { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated_drivers]} {
    fail "no parasitic annotation report"
  }
  puts "idle_power: $unannotated_drivers drivers without parasitics"

  # constraints of the functional mode, clocks through the built tree
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  set clock_periods {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      dict set clock_periods [get_name $clock] [expr {[get_property $clock period] * [sta::time_ui_sta 1.0]}]
    }
  }
  if {![dict size $clock_periods]} { fail "the constraints define no clock" }

  # activity of the recorded window
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

  # power by the groups of report_power
  report_power
  set scene [sta::cmd_scene]
  set figures [sta::design_power $scene]
  set group_names {total sequential combinational clock macro pad}
  set groups [open $out/groups.tsv w]
  puts $groups "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach group $group_names {
    set values [lrange $figures 0 3]
    set figures [lrange $figures 4 end]
    dict set design $group $values
    puts $groups [join [list $group {*}$values] \t]
  }
  close $groups

  # each instance in its group, by report_power's rule: a macro, then a cell whose every output
  # is in a clock network, then a register, else combinational
  set registers {}
  foreach register [all_registers -cells] { dict set registers [get_full_name $register] 1 }
  set table [open $out/instances.tsv w]
  puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set blocks [string map {\\ {}} [$inst getName]] 1 }
  }
  set sums {}
  foreach inst [get_cells -hierarchical *] {
    if {![has_liberty $inst]} continue
    if {[get_property [get_lib_cells -of_objects $inst] is_memory] || [dict exists $blocks [plain_name $inst]]} {
      set group macro
    } else {
      set group clock
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {![sta::is_clock $pin]} {
          set group [expr {[dict exists $registers [get_full_name $inst]] ? "sequential" : "combinational"}]
          break
        }
      }
    }
    set values [sta::instance_power $inst $scene]
    dict lappend sums $group $values
    puts $table [join [list [plain_name $inst] [get_property $inst ref_name] $group {*}$values] \t]
  }
  close $table
  foreach group {sequential combinational clock macro} {
    set sum 0.0
    if {[dict exists $sums $group]} {
      foreach values [dict get $sums $group] { set sum [expr {$sum + [lindex $values 3]}] }
    }
    set expected [lindex [dict get $design $group] 3]
    if {abs($sum - $expected) > 1e-9 + 1e-4 * abs($expected)} {
      fail "the instances of group $group sum to $sum W, and report_power gives $expected W"
    }
  }

  # report_power gives the pins of a free-running clock network their clock's activity. Once the
  # clocks are deleted each pin shows the VCD's own, which must be the same.
  set clock_pins {}
  foreach inst [get_cells -hierarchical *] {
    if {![has_liberty $inst]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      set activity [get_property $pin activity]
      if {[lindex $activity 2] eq "clock"} { dict set clock_pins [get_full_name $pin] [lindex $activity 0] }
    }
  }
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_sources [get_full_name $source] [list [get_name $clock] [dict get $clock_periods [get_name $clock]]]
    }
    delete_clock $clock
  }

  # the clocks as recorded
  dict for {source clock} $clock_sources {
    lassign $clock name period
    lassign [get_property [get_ports $source] activity] density duty origin
    set edges [expr {$density * $period}]
    puts [format "idle_power: clock %s at %s: %.4f edges a period of %.4g ns, duty %.3f" $name $source $edges \
      [expr {$period * 1e9}] $duty]
    if {$origin ne "vcd"} { fail "clock $name at $source has no activity in the VCD" }
    if {abs($edges - 2.0) > 2.0 * $clock_tolerance} {
      fail [format "clock %s at %s toggles %.4f times a period of %.4g ns in the VCD, not twice" $name $source \
        $edges [expr {$period * 1e9}]]
    }
  }
  set differing 0
  dict for {name density} $clock_pins {
    lassign [get_property [get_pins $name] activity] recorded duty origin
    if {$origin ne "vcd" || abs($recorded - $density) > $clock_tolerance * $density} {
      if {[incr differing] <= 5} { puts "idle_power: clock pin $name: $recorded ($origin) in the VCD, $density from its clock" }
    }
  }
  if {$differing} { fail "$differing pins of free-running clock networks toggle unlike their clock in the VCD" }

  # pins that the VCD leaves without activity
  with_output_to_variable annotation { report_activity_annotation -report_unannotated }
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "no activity annotation report"
  }
  set left [open $out/unannotated.txt w]
  set missing {}
  foreach line [lrange [split [lindex [split [string map {"Unannotated pins:" \x01} $annotation] \x01] 1] \n] 1 end] {
    if {[string trim $line] ne ""} {
      puts $left [string trim $line]
      dict set missing [string trim $line] 1
    }
  }
  close $left
  set share [expr {100.0 * $unannotated / max(1, $annotated + $unannotated)}]
  puts [format "idle_power: %d of %d pins without activity in the VCD (%.3f%%, at most %.1f%%)" $unannotated \
    [expr {$annotated + $unannotated}] $share $unannotated_limit_pct]
  if {$share > $unannotated_limit_pct} {
    fail [format "%.3f%% of the pins have no activity in the VCD, more than %.1f%%" $share $unannotated_limit_pct]
  }

  # Pins that report_power does not reach from the VCD keep no activity. They are the read data of
  # macros, whose views time them from the clock edge, and their loads. The VCD must hold each
  # of them constant, which make checks after this script.
  set unreached [open $out/unreached.txt w]
  set count 0
  foreach inst [get_cells -hierarchical *] {
    if {![has_liberty $inst]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin direction] ni {input output bidirect} || [get_nets -quiet -of_objects $pin] eq ""} continue
      if {[dict exists $missing [get_full_name $pin]]} continue
      if {[lindex [get_property $pin activity] 2] ne "vcd"} {
        puts $unreached [plain_name $pin]
        incr count
      }
    }
  }
  close $unreached
  puts "idle_power: $count pins with activity in the VCD that report_power does not reach, listed in unreached.txt"

  puts [format "idle_power: PASS, %.4f mW by Liberty (%.4f mW in macros)" [expr {1e3 * [lindex [dict get $design total] 3]}] \
    [expr {1e3 * [lindex [dict get $design macro] 3]}]]

} message]} {
  puts $::errorInfo
  fail $message
}
