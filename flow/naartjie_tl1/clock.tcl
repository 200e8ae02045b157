# the top has no SRAMs of its own; the partitions' clock pins are sinks whose insertion delay the
# tree builder reads from their views (min and max clock tree path), so that the strips' registers
# are clocked about as late as the partitions' own
set macro_clocks {}

# trees for clk and aclk; the strips are long and narrow, so leaves take about 25 flops within 30 um
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -max_skew 40

# aclk and clk are synchronous, and aclk's tree is shallow: it serves the front end alone, while
# clk's registers wait for the partitions' insertion delay. A chain of buffers after the test clock
# mux delays the front end's whole tree, in both modes, until its mean arrival meets clk's.
proc mean_latency {clock} {
  set values [dict values [register_latencies $clock]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc delay_net {net master count prefix first} {
  set block [ord::get_db_block]
  set driver [net_driver $net]
  lassign [iterm_center $driver] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  set previous $net
  for {set i $first} {$i < $first + $count} {incr i} {
    set inst [odb::dbInst_create $block $master ${prefix}_$i]
    set out [odb::dbNet_create $block ${prefix}_net_$i]
    $out setSigType CLOCK
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $previous
      } elseif {[$pin isOutputSignal]} {
        $pin connect $out
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set previous $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  return $previous
}

# the constraints' helper measures arrivals only once the tree is marked built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mux_out [[[ord::get_db_block] findInst u_aclk_mux.u_mux] findITerm Y]
set net [$mux_out getNet]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set inserted 0
# each step adds the buffers that the gap calls for at 30 ps a buffer, which a BUFx4 with short
# wires does not reach at SS, so the chain grows from below
for {set round 0} {$round < 10} {incr round} {
  set gap [expr {[mean_latency clk] - [mean_latency aclk]}]
  puts [format "clock: aclk %.1f ps before clk after %d delay buffers" $gap $inserted]
  set count [expr {int($gap / 30.0)}]
  if {$count < 1} {
    break
  }
  set net [delay_net $net $master $count aclk_delay $inserted]
  incr inserted $count
}
puts [format "figure cts aclk_delay_buffers %d" $inserted]
puts [format "figure cts aclk_insertion_mean_ps %.1f" [mean_latency aclk]]
