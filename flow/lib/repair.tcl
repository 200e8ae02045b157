# a path from an input port to an output port between two clocks must fit between hold at FF and
# setup at SS, with both clocks' insertion derated 5% on each side; hold repair pads it in steps
# too coarse for that window, so each buffer on it is given the size and threshold that leave the
# larger of the two slacks, or on a routed layout only the threshold, which keeps the footprint
proc endpoint_slacks {port} {
  set setup [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0] slack]
  return [list $setup $hold]
}

proc path_cells {port} {
  set buffers {}
  foreach point [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0] points] {
    set pin [get_property $point pin]
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isCore] && $inst ni $buffers} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc fit_port_path {port same_footprint} {
  foreach inst [path_cells $port] {
    set masters {}
    regexp {^([A-Za-z0-9]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> own
    set buffer [regexp {^(BUF|HB)} $own]
    set names [expr {$same_footprint || !$buffer ? [list $own] : {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f}}]
    foreach name $names {
      foreach vt {R L SL} {
        set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
        if {$master ne "NULL"} {
          lappend masters $master
        }
      }
    }
    set best [$inst getMaster]
    set best_slack [tcl::mathfunc::min {*}[endpoint_slacks $port]]
    foreach master $masters {
      $inst swapMaster $master
      set slack [tcl::mathfunc::min {*}[endpoint_slacks $port]]
      if {$slack > $best_slack} {
        set best $master
        set best_slack $slack
      }
    }
    $inst swapMaster $best
  }
  lassign [endpoint_slacks $port] setup hold
  puts [format "figure eco %s setup_ps %.1f hold_ps %.1f" $port $setup $hold]
}

