# clock
# aclk is not a clock in shift mode: the test clock mux feeds clk to the AXI4-Lite front end
set period 10000
create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# test_mode is held high, so the test clock mux passes clk to the AXI4-Lite front end
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high, so every flip-flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# the block's timing views are written with block_views set, because the abstract
# writer would count the clock port's driving cell into every arc
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# design rules
# 200 ps keeps slews well inside the slow corner's tables, which end at 320 ps
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# port budgets
# every port is timed against the shift clock: inputs arrive 40% of the period after the edge and
# outputs leave half of it to the tester, so that the resets' gates between an input and an
# output keep a tenth of the period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set arrive [expr {0.4 * $period}]
set leave [expr {0.5 * $period}]

# the chip counts these inputs from the mean arrival at every register of clk, the partitions'
# included, and these constraints from the mean of the top's registers alone; in this mode the
# front end, clocked through the test clock mux, stands late among those, so the top's mean
# stands after the chip's at SS. Hold counts from 0 here; the layout also sets
# port_hold_allowance, and pads these inputs' paths into registers for a launch that much earlier
set from_ports 0
if {[info exists ::port_hold_allowance]} {
  set from_ports [expr {-$::port_hold_allowance}]
}

# resets
set_input_delay {*}$core -max $arrive [get_ports {rst_n aresetn}]
set_input_delay {*}$core -min $from_ports [get_ports {rst_n aresetn}]

# scan chains
set_input_delay {*}$core -max $arrive [get_ports scan_in]
set_input_delay {*}$core -min $from_ports [get_ports scan_in]
set_output_delay {*}$core -max $leave [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# functional ports, which reach flip-flops that shift in this mode
set_input_delay {*}$core -max $arrive [get_ports {au_valid au_quad flt_ready l2_req_credit l2_fill_* axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set_input_delay {*}$core -min $from_ports [get_ports {au_valid au_quad flt_ready l2_req_credit l2_fill_* axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set_output_delay {*}$core -max $leave [get_ports {au_ready flt_valid flt_data flt_tag l2_req_valid l2_req_data axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_output_delay {*}$core -min 0 [get_ports {au_ready flt_valid flt_data flt_tag l2_req_valid l2_req_data axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
