source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $level

# scan twins replace the plain flops after the floorplan, so the outline is sized for them
set cells 0.0
set macro 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro [expr {$macro + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
    incr flops
  }
  set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set out [open $layout/area.tcl w]
puts $out [format "set cell_area %.3f" $cells]
puts $out [format "set macro_area %.3f" $macro]
puts $out "set flops $flops"
close $out
puts [format "figure area cell_area_um2 %.1f macro_area_um2 %.1f flops %d" $cells $macro $flops]
