# worst slews at SS on the top's nets that cross a street: every net with a partition pin or a
# bay repeater on it, against the constraints' limit and the partition views' own pin limits
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl
set ::clock_tree_built 1
read_stage final
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $layout/final.spef

set block [ord::get_db_block]
set crossing {}
foreach net [$block getNets] {
  set street 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match bay_repeater* [$inst getName]]} {
      set street 1
    }
  }
  if {!$street} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set crossing [string map {\\ ""} [$iterm getName /]] [$net getName]
    }
  }
}
if {[dict size $crossing] == 0} {
  error "street slews: no net crosses a street"
}

# every pin's limit and slew, from the timer's own check
with_output_to_variable report {report_check_types -max_slew -verbose -max_count 10000000}
set found {}
set pin ""
foreach line [split $report \n] {
  if {[regexp {^Pin (\S+) [\^v]$} $line -> name]} {
    set pin [string map {\\ ""} $name]
  } elseif {[regexp {^max slew +([-0-9.]+)$} $line -> limit]} {
    set pin_limit $limit
  } elseif {[regexp {^slew +([-0-9.]+)$} $line -> slew] && $pin ne ""} {
    if {[dict exists $crossing $pin]} {
      lappend found [list [expr {$pin_limit - $slew}] $pin $slew $pin_limit [dict get $crossing $pin]]
    }
    set pin ""
  }
}
if {[llength $found] == 0} {
  error "street slews: the timer's report named no pin of a street net"
}
puts [format "figure street_slew pins %d of %d" [llength $found] [dict size $crossing]]
foreach entry [lrange [lsort -real -index 0 $found] 0 9] {
  lassign $entry slack pin slew limit net
  puts [format "figure street_slew %s slew_ps %.1f limit_ps %.1f slack_ps %.1f net %s" $pin $slew $limit $slack $net]
}
