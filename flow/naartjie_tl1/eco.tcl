source $::env(FLOW_DIR)/$level/trunk.tcl

# the tree's arrivals shift once its wires are extracted, so the aclk chain is balanced again, and
# in every later round on the wires routed after the changes; each routing moves the trunk's
# branches by 10 to 20 ps, so a branch is corrected here only when it is further out than that
proc level_eco_round {} {
  balance_trunk clk 25.0 10.0 {} 1
  balance_clock_chain aclk clk u_aclk_mux.u_mux aclk_delay BUFx4_ASAP7_75t_R 30.0
  tune_clock_chain aclk clk aclk_delay
  report_trunk clk
}
level_eco_round

# the partitions' port registers against the strips' registers on the extracted wires
balance_partition_clocks clk 10.0 0

# the routed wires that follow the ECO move the top's slack by 5 to 15 ps, against a few ps in the
# partitions, so setup is repaired here with 15 ps in hand before the stage's own repair
repair_timing -setup -setup_margin 15
