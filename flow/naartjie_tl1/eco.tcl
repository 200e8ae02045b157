# the tree's arrivals shift once its wires are extracted, so the aclk chain is balanced again
balance_clock_chain aclk clk u_aclk_mux.u_mux aclk_delay BUFx4_ASAP7_75t_R 30.0
tune_clock_chain aclk clk aclk_delay
