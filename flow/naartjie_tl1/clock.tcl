source $::env(FLOW_DIR)/$level/trunk.tcl

# the top has no SRAMs of its own
set macro_clocks {}
set block [ord::get_db_block]
source $::env(PLAN)
lassign [dict get $plan top_die] - - die_x1 die_y1
set west_strip [dict get $plan west_strip]
set north_y0 [expr {$die_y1 - [dict get $plan north_strip]}]
set south_strip [dict get $plan south_strip]

# the test clock mux takes clk at the port, not as a leaf of clk's tree: as a leaf it was balanced
# with the registers, and in shift mode the front end's tree then came 400 ps after clk's
set test_input [[$block findInst u_aclk_mux.u_mux] findITerm A1]
set test_net [$test_input getNet]
$test_input disconnect

# rows of the strips and the repeater bay
set strips [list west [list 0 0 $west_strip $die_y1] north [list 0 $north_y0 $die_x1 $die_y1] \
  south [list 0 0 $die_x1 $south_strip]]
set rows [dict values $strips]
foreach box [[$block findRegion repeater_bay] getBoundaries] {
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc strip_of {strips x y} {
  foreach {name box} $strips {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return west
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] px py
    set x [expr {$x + [um $px]}]
    set y [expr {$y + [um $py]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# the port's sinks by kind: registers by strip, clock gates by strip and fanout, and each
# partition's clock pin
set port_net [[$block findBTerm clk] getNet]
set groups [dict create]
set partitions {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [iterm_center $iterm] x y
  set strip [strip_of $strips [um $x] [um $y]]
  if {[$master isBlock]} {
    lappend partitions $iterm
  } elseif {[string match ICG* [$master getName]]} {
    set fanout [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    dict lappend groups ${strip}_gates_$fanout $iterm
  } else {
    dict lappend groups $strip $iterm
  }
}

# a root beside the clk port, and a branch from it to each group's centroid and to the nearest
# row of each partition's clock pin; the repeaters keep every trunk wire under 90 um
set port_box [[$block findBTerm clk] getBBox]
lassign [nearest_point [list [dict get $strips west]] 0 [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]] root_x root_y
set root [clock_buffer BUFx12_ASAP7_75t_R clk_root $port_net $root_x $root_y]
set trunk [[$root findITerm Y] getNet]
set grown {}
dict for {name sinks} $groups {
  lassign [nearest_point $rows {*}[centroid $sinks]] x y
  lappend grown [trunk_branch $name $trunk $root_x $root_y $rows $x $y $sinks 90.0]
}
foreach iterm $partitions {
  lassign [nearest_point $rows {*}[centroid [list $iterm]]] x y
  trunk_branch [[$iterm getInst] getName] $trunk $root_x $root_y $rows $x $y [list $iterm] 90.0
}

# the builder grows trees only below the taps and the clock gates, and for the front end's clock
# behind the test clock mux; the trunk stays as placed
set mux_net [[[$block findInst u_aclk_mux.u_mux] findITerm Y] getNet]
lappend grown $mux_net
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend grown [[$inst findITerm GCLK] getNet]
  }
}
clock_tree_synthesis \
  -clk_nets [lmap net [lsort -unique $grown] {$net getName}] \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -max_skew 40

$test_input connect $test_net
global_connect

# delay chains at the root bring every branch to the latest one: the strips' registers, the
# clock gates' registers and the partitions' port registers, whose latency their views give
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_trunk clk 10.0 10.0 {estimate_parasitics -placement}

# aclk and clk are synchronous, and aclk's tree is shallow: it serves the front end alone, while
# clk's registers wait for the partitions' insertion delay. A chain of buffers after the test clock
# mux delays the front end's whole tree, in both modes, until its mean arrival meets clk's.
balance_clock_chain aclk clk u_aclk_mux.u_mux aclk_delay BUFx4_ASAP7_75t_R 30.0
tune_clock_chain aclk clk aclk_delay
report_trunk clk

# the partitions' port registers against the strips' registers, before the wires are extracted
balance_partition_clocks clk 10.0 0
