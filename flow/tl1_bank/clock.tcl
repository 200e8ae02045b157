# SRAMs on the register tree
set macro_pins [detach_macro_clocks [macro_clock_pins clk]]

# register tree
# the ungated leaves are about 25 flops each; skew is bounded so that the tree does not trade it
# for slack at the port registers, whose budgets follow the mean arrival
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -max_skew 40

set macro_clocks [hang_macro_clocks $macro_pins BUFx4_ASAP7_75t_R]
