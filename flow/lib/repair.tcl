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


# the first cells of the fitted paths after the input that they share, the gates or a cell that
# synthesis put in front of them, take it through a buffer of their own, placed at the input's
# buffer, so that the repair's tree for the input's other loads does not lie on their paths; with
# the gates at the far end of that tree, au_ready's path ran through seventeen slew buffers and
# missed setup by 131 ps
proc split_port_path_input {input ports buffer} {
  set block [ord::get_db_block]
  set gates {}
  set driver NULL
  foreach port $ports {
    set path [lindex [find_timing_paths -from [get_ports $input] -to [get_ports $port] -path_delay max] 0]
    set driven 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL"} {
        continue
      }
      if {$driven && [get_property $pin direction] eq "input"} {
        lappend gates [get_full_name $pin]
        break
      }
      if {[get_property $pin direction] eq "output"} {
        set driven 1
        set driver $inst
      }
    }
  }
  set gates [lsort -unique $gates]
  if {[llength $gates] == 0 || $driver eq "NULL"} {
    error "split_port_path_input: no gate found on $input for $ports"
  }
  set box [$driver getBBox]
  insert_buffer -load_pins [get_pins $gates] -buffer_cell $buffer -location [list [um [$box xMin]] [um [$box yMin]]] \
    -buffer_name port_path_$input -net_name port_path_$input
  puts [format "figure detail_place port_path_gates %s %d" $input [llength $gates]]
}
