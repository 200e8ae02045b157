set block [ord::get_db_block]
lassign [dict get $plan top_die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $plan hub_origin] hub_x hub_y hub_orient
lassign [dict get $plan hub_die] - - hub_width hub_height
lassign [dict get $plan bank_die] - - bank_width bank_height
set street [dict get $plan street]
set west_strip [dict get $plan west_strip]
set north_strip [dict get $plan north_strip]
set south_strip [dict get $plan south_strip]

# partitions: the hub as the spine, banks 0 and 1 west of it, 2 and 3 east, mirrored so that
# every bank's port edge faces the hub and banks 0 and 1 (2 and 3) meet at the street
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tl1_hub"} {
    place_macro -macro_name [$inst getName] -location [list $hub_x $hub_y] -orientation $hub_orient -exact
  } elseif {$master eq "tl1_bank"} {
    regexp {([0-9]+)$} [$inst getName] -> bank
    lassign [dict get $plan bank_origins $bank] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
}

# the streets carry wires only: between banks 0 and 1 (2 and 3), and between the hub and each bank column
proc keep_out {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set left [dbu $x0]
  set right [dbu $x1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1] || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set pieces [list [list [$box xMin] [expr {min([$box xMax], $left)}]] [list [expr {max([$box xMin], $right)}] [$box xMax]]]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece from to
      set sites [expr {($to - $from) / $width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$index $site $from $y $orient HORIZONTAL $sites $width
      }
      incr index
    }
  }
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

set street_y0 [expr {$south_strip + $bank_height}]
set street_y1 [expr {$street_y0 + $street}]
set west_x1 [expr {$west_strip + $bank_width}]
set east_x0 [expr {$hub_x + $hub_width}]
set east_x1 [lindex [dict get $plan bank_origins 2] 0]
# the west street keeps rows in a bay at its middle, for one repeater on each of the L2 link's
# wires into the hub: unbroken, those wires ran 130 um, and sign-off read up to 220 ps of slew at
# the hub's pins against 200
set site [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set bay_x0 [expr {$site * round(($west_strip + ($hub_x - $west_strip - $repeater_bay_width) / 2) / $site)}]
set bay_x1 [expr {$bay_x0 + $site * round($repeater_bay_width / $site)}]
keep_out $west_strip $street_y0 $bay_x0 $street_y1
keep_out $bay_x1 $street_y0 $hub_x $street_y1
keep_out $east_x0 $street_y0 $die_x1 $street_y1
keep_out $west_x1 $south_strip $hub_x [expr {$die_y1 - $north_strip}]
keep_out $east_x0 $south_strip $east_x1 [expr {$die_y1 - $north_strip}]

# nets between partitions cross the streets straight, and no buffer could stand there
foreach net [$block getNets] {
  set inner 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set inner 0
    }
  }
  if {$inner && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 1} {
    $net setDoNotTouch 1
  }
}

proc size_link_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[regexp {^(INV|BUF)x[0-9a-z]+_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind vt]} {
    $inst swapMaster [[ord::get_db] findMaster ${kind}x4_$vt]
  } elseif {[regexp {^DFFHQNx[0-9]+_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    $inst swapMaster [[ord::get_db] findMaster DFFHQNx3_$vt]
  }
}

# other loads on a wire of the street (the event capture's fill count) get a buffer of their own
# beside the driver, so that their wire can be repaired
proc branch_link_loads {net} {
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![string match bay_repeater* [$inst getName]]} {
      lappend others [sta::db_to_sta_pin $iterm]
    }
  }
  if {[llength $others] > 0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $others -buffer_name link_branch \
      -net_name link_branch
  }
}

# each L2 link wire into the hub takes a repeater in the bay, in a group of its own; both halves
# stay whole, and the drivers in the west strip are sized for them
set bay_region [odb::dbRegion_create $block repeater_bay]
$bay_region setRegionType INCLUSIVE
odb::dbBox_create $bay_region [dbu $bay_x0] [dbu $street_y0] [dbu $bay_x1] [dbu $street_y1]
set bay_group [odb::dbGroup_create $bay_region repeater_bay_cells]
set bay_repeaters {}
set bay_centre [list [expr {($bay_x0 + $bay_x1) / 2}] [expr {($street_y0 + $street_y1) / 2}]]
foreach pin [get_pins u_hub/l2_*] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set input [[sta::sta_to_db_pin $pin] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] -location $bay_centre \
    -buffer_name bay_repeater -net_name bay_wire
  set output [[sta::sta_to_db_pin $pin] getNet]
  lappend bay_repeaters [[$output getFirstOutput] getInst]
  $output setDoNotTouch 1
  branch_link_loads $input
  $input setDoNotTouch 1
  size_link_driver $input
}

# the hub's L2 outputs take a repeater in the bay too: whole, one read 202 ps at the west end
foreach pin [get_pins u_hub/l2_*] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location $bay_centre \
    -buffer_name bay_repeater -net_name bay_wire
  set output [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  lappend bay_repeaters [[$output getFirstOutput] getInst]
  $net setDoNotTouch 1
  branch_link_loads $output
  $output setDoNotTouch 1
}

# the top's own cells stay in the strips: the AXI4-Lite front end, the registers and the counters
# together at the north end of the west edge, beside the AXI4-Lite pins, the L2 link in the west
# strip at the mouth of the street, beside its pins, and the event capture and the quad and filter
# gating in the rest of the strips, beside the hub's and the partitions' pins that they serve
proc strip_group {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  return [odb::dbGroup_create $region ${name}_cells]
}

set north_y0 [expr {$die_y1 - $north_strip}]
set link_y0 [expr {$street_y0 - $link_spread}]
set control_y0 [expr {$street_y1 + $link_spread}]
set groups [dict create]
dict set groups control [strip_group control [list \
  [list 0 $control_y0 $west_strip $north_y0] [list 0 $north_y0 $control_span $die_y1]]]
set link [strip_group link [list [list 0 $link_y0 $west_strip $control_y0]]]
dict set groups link $link
set others [strip_group top [list [list 0 $south_strip $west_strip $link_y0] \
  [list $control_span $north_y0 $die_x1 $die_y1] [list 0 0 $die_x1 $south_strip]]]
dict set groups top $others

# the branch buffers of the wires that cross the street stay with the L2 link
foreach inst [$block getInsts] {
  if {[string match link_branch* [$inst getName]]} {
    $link addInst $inst
  }
}

# registers by their module, cells on a port by the port's interface, the rest by their neighbours
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || $inst in $bay_repeaters} {
    continue
  }
  lappend cells $inst
  foreach {prefix name} $module_groups {
    if {[$inst getGroup] eq "NULL" && [string match $prefix [$inst getName]]} {
      [dict get $groups $name] addInst $inst
      break
    }
  }
}
foreach port [$block getBTerms] {
  foreach {pattern name} $port_groups {
    if {[string match $pattern [$port getName]]} {
      foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
          [dict get $groups $name] addInst $inst
        }
      }
      break
    }
  }
}
join_groups_by_neighbours $cells $others 16
# the repeaters join their group only now, since as neighbours they would draw their drivers into the bay
foreach repeater $bay_repeaters {
  $bay_group addInst $repeater
}
foreach group [$block getGroups] {
  puts "figure floorplan group_[$group getName] [llength [$group getInsts]]"
}

# quads in at the north above the hub, filter data out at the south below it, each pin in line with the hub's
set north {}
set south {}
foreach pin [hub_port_plan $plan] {
  lassign $pin edge name layer position
  if {$edge eq "north" && [string match au_* $name]} {
    lappend north [list $name $layer [expr {$hub_x + $position}]]
  } elseif {$edge eq "south" && [string match flt_* $name]} {
    lappend south [list $name $layer [expr {$hub_x + $position}]]
  }
}
place_edge_pins $north north
place_edge_pins $south south

# test pins at the south, below bank 1 beside the hub
set test [list test_mode scan_en]
foreach port [get_ports {scan_in* scan_out*}] {
  lappend test [get_full_name $port]
}
set test [lsort -dictionary $test]
place_edge_pins [spread_pins $test [expr {$hub_x - 45.0}] [expr {$hub_x - 3.0}] {M5}] south

# L2 link, clocks and resets at the west street; AXI4-Lite at the north end of the west edge
set link [concat l2_req_valid [port_bits l2_req_data 64] l2_req_credit clk aclk rst_n aresetn \
  l2_fill_valid [port_bits l2_fill_id 9] [port_bits l2_fill_sector 2] [port_bits l2_fill_data 256]]
place_edge_pins [spread_pins $link [expr {$street_y0 - $link_spread}] [expr {$street_y1 + $link_spread}] {M4 M6}] west
set axi {}
foreach port [get_ports axi_*] {
  lappend axi [get_full_name $port]
}
place_edge_pins [spread_pins [lsort -dictionary $axi] [expr {$die_y1 - $axi_span}] [expr {$die_y1 - 2.0}] {M4 M6}] west
