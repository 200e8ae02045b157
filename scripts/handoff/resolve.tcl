source [file join [file dirname [info script]] load.tcl]

# the register that the constraints' helper picked for each clock, as a name of the routed netlist
set clocks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  if {[dict exists $clocks $clock]} {
    error "resolve: $clock has two reference registers, [dict get $clocks $clock pin] and $label"
  }
  if {[regexp {[\\{}\s]} $label]} {
    error "resolve: $label holds a character that the written constraints cannot quote"
  }
  set pin $::clock_arrival::chosen($key)
  set mean [mean_clock_arrival $clock]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set arrival [lindex [dict values [dict get $arrivals $clock]] 0]
  dict set clocks $clock [dict create pin $label \
    mean [format %.1f $mean] arrival [format %.1f [sta::time_sta_ui $arrival]]]
}

set file [open $::env(PICKS) w]
puts $file [list level $level revision $::env(REVISION) mode $::env(MODE) corner $corner \
  sdc $::env(SDC) clocks $clocks]
close $file
dict for {clock pick} $clocks {
  puts "handoff: reference $clock [dict get $pick pin] arrival [dict get $pick arrival] ps, mean [dict get $pick mean] ps"
}
