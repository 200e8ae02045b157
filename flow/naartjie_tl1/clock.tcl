# the top has no SRAMs of its own; the partitions' clock pins are sinks whose insertion delay the
# tree builder reads from their views (min and max clock tree path), so that the strips' registers
# are clocked about as late as the partitions' own
set macro_clocks {}

# the test clock mux takes clk at the root, not as a leaf of clk's tree: as a leaf it was balanced
# with the registers, and in shift mode the front end's tree then came 400 ps after clk's
set test_input [[[ord::get_db_block] findInst u_aclk_mux.u_mux] findITerm A1]
set test_net [$test_input getNet]
$test_input disconnect

# trees for clk and aclk; the strips are long and narrow, so leaves take about 25 flops within 30 um
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -max_skew 40

$test_input connect $test_net

# aclk and clk are synchronous, and aclk's tree is shallow: it serves the front end alone, while
# clk's registers wait for the partitions' insertion delay. A chain of buffers after the test clock
# mux delays the front end's whole tree, in both modes, until its mean arrival meets clk's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_chain aclk clk u_aclk_mux.u_mux aclk_delay BUFx4_ASAP7_75t_R 30.0
tune_clock_chain aclk clk aclk_delay

# the partitions' port registers against the strips' registers, before the wires are extracted
balance_partition_clocks clk 10.0 0
