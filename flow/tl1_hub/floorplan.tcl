set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]

# pins: each edge as the hub's port plan lays it out
foreach edge {west east north south} {
  set pins {}
  foreach pin [hub_port_plan $plan] {
    if {[lindex $pin 0] eq $edge} {
      lappend pins [lrange $pin 1 end]
    }
  }
  place_edge_pins $pins $edge
}

# the window's two halves stacked in the middle of the spine, between the split at the north
# end, which writes them, and the data stage where the banks' returns meet, which reads them
set window {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend window [$inst getName]
  }
}
set master [[ord::get_db] findMaster fakeregfile_64x64]
set width [um [$master getWidth]]
set pitch [snap_up [um [$master getHeight]] 0.27]
set x [snap_up [expr {($x0 + $x1 - $width) / 2}] 0.054]
set y [snap_up [expr {$y0 + ($y1 - $y0) * $window_center - [llength $window] * $pitch / 2}] 0.27]
foreach half [lsort -dictionary $window] {
  place_macro -macro_name $half -location [list $x $y] -orientation R0
  set y [expr {$y + $pitch}]
}
