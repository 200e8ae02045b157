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

# the fill group packs against the street end, two tracks a pin, where the top branches its bus to both
# banks of a column; the other groups share the rest of the edge by their pin counts, with gaps between.
# Every pin is on M4: the bank's height keeps mirrored M4 pins on the top's tracks, which no height can do
# for M6 as well.
proc bank_port_plan {height street_gap end_gap} {
  set groups [bank_port_groups]
  set layers {M4}
  set gap 0.5
  set fill [llength [lindex $groups 0]]
  set fill_span [expr {1.1 * $fill * 0.096}]
  set rest 0
  foreach group [lrange $groups 1 end] {
    incr rest [llength $group]
  }
  set span [expr {$height - $street_gap - $end_gap - $fill_span - $gap * ([llength $groups] - 1)}]
  set lo $street_gap
  set plan {}
  foreach group $groups {
    if {$group eq [lindex $groups 0]} {
      set hi [expr {$lo + $fill_span}]
    } else {
      set hi [expr {$lo + $span * [llength $group] / $rest}]
    }
    lappend plan {*}[spread_pins $group $lo $hi $layers]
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
    set width [um [[[ord::get_db_tech] findLayer $layer] getMinWidth]]
    switch $edge {
      west {set location [list [um [$die xMin]] $position]; set size [list $depth $width]}
      east {set location [list [um [$die xMax]] $position]; set size [list $depth $width]}
      south {set location [list $position [um [$die yMin]]]; set size [list $width $depth]}
      north {set location [list $position [um [$die yMax]]]; set size [list $width $depth]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# the hub's ports by edge: each bank's interface faces that bank's pins, the L2 link faces the
# west street, the address unit's quads come in at the north end and the filter's data leave at the south
proc hub_port_plan {plan} {
  set bank_height [dict get $plan bank_height]
  set street [dict get $plan street]
  set gap [dict get $plan street_gap]
  lassign [dict get $plan hub_die] x0 y0 width height
  set bank_pins [bank_port_plan $bank_height $gap [dict get $plan end_gap]]

  set result {}
  foreach bank {0 1 2 3} {
    set edge [expr {$bank < 2 ? "west" : "east"}]
    foreach pin $bank_pins {
      lassign $pin port layer position
      set name [hub_port_of_bank $port $bank]
      if {$name eq ""} {
        continue
      }
      if {$bank % 2 == 0} {
        set y [expr {$bank_height + $street + $position}]
      } else {
        set y [expr {$bank_height - $position}]
      }
      lappend result [list $edge $name $layer $y]
    }
  }

  set link [concat l2_req_valid [port_bits l2_req_data 64] l2_req_credit clk rst_n \
    l2_fill_valid [port_bits l2_fill_id 9] [port_bits l2_fill_sector 2] [port_bits l2_fill_data 256]]
  foreach pin [spread_pins $link [expr {$bank_height - $gap}] [expr {$bank_height + $street + $gap}] {M4 M6}] {
    lappend result [list west {*}$pin]
  }

  set control [concat cfg_invalidate inv_done [port_bits status_in_flight 8] status_idle \
    ev_stall_window ev_stall_bank ev_stall_credit]
  set quad [concat au_valid au_ready [port_bits au_quad 192]]
  set margin 1.0
  set split 6.0
  foreach pin [spread_pins $control $margin $split {M5}] {
    lappend result [list north {*}$pin]
  }
  foreach pin [spread_pins $quad [expr {$split + $margin}] [expr {$width - $margin}] {M5 M3}] {
    lappend result [list north {*}$pin]
  }

  set test [concat scan_en [port_bits scan_in 6] [port_bits scan_out 6]]
  set filter [concat flt_valid flt_ready [port_bits flt_tag 12] [port_bits flt_data 512]]
  set split 4.0
  foreach pin [spread_pins $test $margin $split {M5}] {
    lappend result [list south {*}$pin]
  }
  foreach pin [spread_pins $filter [expr {$split + $margin}] [expr {$width - $margin}] {M5 M3}] {
    lappend result [list south {*}$pin]
  }
  return $result
}
