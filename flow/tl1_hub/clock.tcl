# window SRAMs on the register tree
set macro_pins [detach_macro_clocks [macro_clock_pins {wclk rclk}]]

# register tree
# the hub is a spine 35 um wide and 209 um tall, so the trunk runs along its length on M5 and
# leaves take about 25 flops within 30 um; skew is bounded so that the tree does not trade it
# for slack at the port registers, whose budgets follow the mean arrival
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -max_skew 40

set macro_clocks [hang_macro_clocks $macro_pins BUFx4_ASAP7_75t_R]
