# clock
set period 10000
create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# scan_en is held high, so every flip-flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are characterised at the typical corner only, so their delays get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_32x46 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_32x46 */fakeram_256x128}]

# drivers and loads
# the block's timing views are written with block_views set, because the abstract
# writer would count the clock port's driving cell into every arc
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# each output drives a wire of the top across a channel, up to 130 um from the hub to the L2 link's
# registers: flat timing found 330 ps slews at 10 fF
set_load 30 [all_outputs]

# design rules
# 200 ps keeps slews well inside the slow corner's tables, which end at 320 ps
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# boundary budgets
# each side of a partition boundary takes at most 40% of the period, so inputs arrive
# 0.6 period after the edge and outputs leave 0.6 period for the other side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set arrive [expr {0.6 * $period}]
set leave [expr {0.6 * $period}]

# the top drives rst_n and scan_in from its ports with no register between, launched from its
# own mean clock arrival, which at FF with the early derate stands up to 50 ps before this
# block's reference register, and up to 70 ps for rst_n, which the top times from aclk's
# registers; so their hold counts from 50 ps before the edge, and rst_n's from 70
set from_ports -50
set reset_from_port -70

# reset
set_input_delay {*}$outside -max $arrive [get_ports rst_n]
set_input_delay {*}$outside -min $reset_from_port [get_ports rst_n]

# lookups from the hub
set_input_delay {*}$outside -max $arrive [get_ports {lk_valid lk_set lk_tag lk_chunk lk_seq}]
set_input_delay {*}$outside -min 0 [get_ports {lk_valid lk_set lk_tag lk_chunk lk_seq}]
set_output_delay {*}$outside -max $leave [get_ports lk_credit]
set_output_delay {*}$outside -min 0 [get_ports lk_credit]

# data stage head
set_input_delay {*}$outside -max $arrive [get_ports head_seq]
set_input_delay {*}$outside -min 0 [get_ports head_seq]

# returns to the hub
set_output_delay {*}$outside -max $leave [get_ports {ret_valid ret_data}]
set_output_delay {*}$outside -min 0 [get_ports {ret_valid ret_data}]
set_input_delay {*}$outside -max $arrive [get_ports ret_credit]
set_input_delay {*}$outside -min 0 [get_ports ret_credit]

# miss requests to the hub
set_output_delay {*}$outside -max $leave [get_ports {req_valid req_set req_tag req_way req_sector_mask}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_set req_tag req_way req_sector_mask}]
set_input_delay {*}$outside -max $arrive [get_ports req_credit]
set_input_delay {*}$outside -min 0 [get_ports req_credit]

# fill beats from the hub
set_input_delay {*}$outside -max $arrive [get_ports {fill_valid fill_set fill_way fill_sector fill_data}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_set fill_way fill_sector fill_data}]

# invalidate and events
set_input_delay {*}$outside -max $arrive [get_ports invalidate]
set_input_delay {*}$outside -min 0 [get_ports invalidate]
set_output_delay {*}$outside -max $leave [get_ports ev_*]
set_output_delay {*}$outside -min 0 [get_ports ev_*]

# scan chains
set_input_delay {*}$outside -max $arrive [get_ports scan_in]
set_input_delay {*}$outside -min $from_ports [get_ports scan_in]
set_output_delay {*}$outside -max $leave [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
