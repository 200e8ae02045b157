# clocks
# aclk is divided from clk outside the block and every aclk edge is a clk edge, so both
# are created on their ports with aligned waveforms and paths between them are synchronous
set period 1052.6
create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports clk]
create_clock -name aclk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports aclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# test_mode is held low, so the test clock mux passes aclk to the AXI4-Lite front end
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low, so the scan flip-flops and clock gates see functional data only
set_case_analysis 0 [get_ports scan_en]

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

# port budgets, from the mean clock arrival at the registers
# the units beyond the ports run on the same clocks, so each budget keeps its share of the
# period: 470, 470, 650 and 1,180 ps at 850 MHz
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set front [at_mean_arrival aclk]

# resets
# rst_n changes only at aclk edges, so it is timed against aclk; a quarter of the clk
# period leaves room for the wire to the farthest partition and the gate on l2_req_valid
set_input_delay {*}$front -max 263 [get_ports rst_n]
set_input_delay {*}$front -min 0 [get_ports rst_n]
# aresetn gates every AXI4-Lite output and gets a quarter of the aclk period
set_input_delay {*}$front -max 526 [get_ports aresetn]
set_input_delay {*}$front -min 0 [get_ports aresetn]

# address unit
set_input_delay {*}$core -max 421 [get_ports {au_valid au_quad}]
set_input_delay {*}$core -min 0 [get_ports {au_valid au_quad}]
set_output_delay {*}$core -max 421 [get_ports au_ready]
set_output_delay {*}$core -min 0 [get_ports au_ready]

# filter
set_output_delay {*}$core -max 421 [get_ports {flt_valid flt_data flt_tag}]
set_output_delay {*}$core -min 0 [get_ports {flt_valid flt_data flt_tag}]
set_input_delay {*}$core -max 421 [get_ports flt_ready]
set_input_delay {*}$core -min 0 [get_ports flt_ready]

# L2 link
set_output_delay {*}$core -max 582 [get_ports {l2_req_valid l2_req_data}]
set_output_delay {*}$core -min 0 [get_ports {l2_req_valid l2_req_data}]
set_input_delay {*}$core -max 582 [get_ports {l2_req_credit l2_fill_valid l2_fill_id l2_fill_sector l2_fill_data}]
set_input_delay {*}$core -min 0 [get_ports {l2_req_credit l2_fill_valid l2_fill_id l2_fill_sector l2_fill_data}]

# AXI4-Lite
set_input_delay {*}$front -max 1056 [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set_input_delay {*}$front -min 0 [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set_output_delay {*}$front -max 1056 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_output_delay {*}$front -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]

# scan chains
# the chains only shift in shift mode; here they get the core ports' budget
set_input_delay {*}$core -max 421 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 421 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
