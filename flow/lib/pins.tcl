# track grids of the pin layers, as the platform's tracks lay them: offset and pitch in um
set pin_tracks {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

proc port_bits {port width} {
  if {$width == 1} {
    return [list $port]
  }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# pins spread evenly over lo..hi along an edge, round robin over the layers, each on its own tracks
proc spread_pins {pins lo hi layers} {
  global pin_tracks
  set placed {}
  set count [llength $pins]
  set lanes [llength $layers]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set layer [lindex $layers $lane]
    lassign [dict get $pin_tracks $layer] offset pitch
    set share [expr {($count - $lane + $lanes - 1) / $lanes}]
    if {$share == 0} {
      continue
    }
    set first [expr {int(ceil(($lo - $offset) / $pitch))}]
    set last [expr {int(floor(($hi - $offset) / $pitch))}]
    set step [expr {($last - $first + 1) / $share}]
    if {$step < 2} {
      error "pins: [llength $pins] pins do not fit in $lo..$hi um on $layers"
    }
    set track [expr {$first + ($last - $first + 1 - $step * ($share - 1)) / 2}]
    for {set index $lane} {$index < $count} {incr index $lanes} {
      lappend placed [list [lindex $pins $index] $layer [expr {$offset + $pitch * $track}]]
      incr track $step
    }
  }
  return [lsort -real -index 2 $placed]
}

# the bank's ports along its hub edge, from the street end up: fills, returns, requests, lookups, the rest
proc bank_port_groups {} {
  return [list \
    [concat fill_valid [port_bits fill_set 5] [port_bits fill_way 2] [port_bits fill_sector 2] [port_bits fill_data 256]] \
    [concat ret_valid [port_bits ret_data 128] ret_credit] \
    [concat req_valid [port_bits req_set 5] [port_bits req_tag 34] [port_bits req_way 2] [port_bits req_sector_mask 4] req_credit] \
    [concat lk_valid [port_bits lk_set 5] [port_bits lk_tag 34] [port_bits lk_chunk 3] [port_bits lk_seq 7] lk_credit [port_bits head_seq 7]] \
    [concat invalidate ev_hit ev_miss ev_sector_miss ev_stall_lock ev_stall_queue rst_n clk scan_en [port_bits scan_in 4] [port_bits scan_out 4]]]
}

# each group gets a share of the edge by its pin count, with a gap of four pitches between groups
proc bank_port_plan {height street_gap end_gap} {
  set groups [bank_port_groups]
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set gap 0.5
  set span [expr {$height - $street_gap - $end_gap - $gap * ([llength $groups] - 1)}]
  set lo $street_gap
  set plan {}
  foreach group $groups {
    set hi [expr {$lo + $span * [llength $group] / $total}]
    lappend plan {*}[spread_pins $group $lo $hi {M4}]
    set lo [expr {$hi + $gap}]
  }
  return $plan
}

# the hub's name for a bank port of bank b; the fill bus is shared by banks 0 and 1 (west) and 2 and 3 (east)
proc hub_port_of_bank {port bank} {
  set widths {lk_set 5 lk_tag 34 lk_chunk 3 lk_seq 7 head_seq 7 ret_data 128 \
              req_set 5 req_tag 34 req_way 2 req_sector_mask 4}
  if {![regexp {^([a-z_]+)(\[([0-9]+)\])?$} $port -> name -> bit]} {
    return ""
  }
  if {[regexp {^fill_(set|way|sector|data)$} $name -> field]} {
    if {$bank % 2 == 1} {
      return ""
    }
    set side [expr {$bank < 2 ? "w" : "e"}]
    return "fill_${side}_$field\[$bit\]"
  }
  if {[regexp {^(lk_|ret_|req_|head_seq|fill_valid|invalidate)} $name]} {
    if {$bit eq ""} {
      return "bk_$name\[$bank\]"
    }
    return "bk_$name\[[expr {[dict get $widths $name] * $bank + $bit}]\]"
  }
  return ""
}

proc place_edge_pins {plan edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set depth 0.24
  foreach pin $plan {
    lassign $pin name layer position
    switch $edge {
      west {set location [list [um [$die xMin]] $position]; set size [list $depth 0.024]}
      east {set location [list [um [$die xMax]] $position]; set size [list $depth 0.024]}
      south {set location [list $position [um [$die yMin]]]; set size [list 0.024 $depth]}
      north {set location [list $position [um [$die yMax]]]; set size [list 0.024 $depth]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}
