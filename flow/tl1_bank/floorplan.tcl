set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]

proc insts_of {master} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts [$inst getName]
    }
  }
  return [lsort -dictionary $insts]
}

# data SRAMs along the west edge, in pairs whose pins face a shared channel: MY, channel, R0
set data [insts_of fakeram_256x128]
set data_master [[ord::get_db] findMaster fakeram_256x128]
set data_width [um [$data_master getWidth]]
set data_height [um [$data_master getHeight]]
set data_y [snap_up [expr {($y0 + $y1 - $data_height) / 2}] 0.27]
set x $x0
foreach {facing_east facing_west} $data {
  place_macro -macro_name $facing_east -location [list $x $data_y] -orientation MY
  set x [snap_up [expr {$x + $data_width + $data_channel}] 0.054]
  place_macro -macro_name $facing_west -location [list $x $data_y] -orientation R0
  set x [snap_up [expr {$x + $data_width + $data_gap}] 0.054]
}

# port pins on the hub edge, the east edge as the bank stands at the north-west
set ports [bank_port_plan [dict get $plan bank_height] [dict get $plan street_gap] [dict get $plan end_gap]]
place_edge_pins $ports east

# tag SRAMs in a column by the lookup pins, pins facing west to the replacement loop
set tags [insts_of fakeram_32x46]
set tag_master [[ord::get_db] findMaster fakeram_32x46]
set tag_width [um [$tag_master getWidth]]
set tag_height [um [$tag_master getHeight]]
set lookup {}
foreach pin $ports {
  if {[string match lk_* [lindex $pin 0]]} {
    lappend lookup [lindex $pin 2]
  }
}
set middle [expr {([tcl::mathfunc::min {*}$lookup] + [tcl::mathfunc::max {*}$lookup]) / 2}]
set tag_pitch [snap_up $tag_height 0.27]
set column [expr {[llength $tags] * $tag_pitch}]
set tag_y [snap_up [expr {min($y1 - $column, max($y0, $middle - $column / 2))}] 0.27]
set tag_x [snap_up [expr {$x1 - $tag_inset - $tag_width}] 0.054]
foreach tag $tags {
  place_macro -macro_name $tag -location [list $tag_x $tag_y] -orientation R0
  set tag_y [expr {$tag_y + $tag_pitch}]
}
