# clock
set period 1176
create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan_en is held low, so the scan flip-flops and clock gates see functional data only
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register file views are characterised at the typical corner only, so their delays get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
# the block's timing views are written with block_views set, because the abstract
# writer would count the clock port's driving cell into every arc
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# each output drives a wire of the top across a channel, up to 130 um from the hub to the L2 link's
# registers: flat timing found 330 ps slews at 10 fF
set_load 30 [all_outputs]
# the L2 link's requests cross the west street, where no buffer stands, to the top's registers at
# the west edge, about 130 um away: at 30 fF their slews there came to 220 ps
set_load 60 [get_ports {l2_req_valid l2_req_data*}]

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

# the top drives rst_n, au_valid, au_quad, flt_ready and scan_in from its ports with no
# register between, launched from its own mean clock arrival, which at FF with the early derate
# stands up to 50 ps before this block's reference register, and up to 70 ps for rst_n, which
# the top times from aclk's registers; so their hold counts from 50 ps before the edge, and
# rst_n's from 70
set from_ports -50
set reset_from_port -70

# reset
set_input_delay {*}$outside -max $arrive [get_ports rst_n]
set_input_delay {*}$outside -min $reset_from_port [get_ports rst_n]

# address unit
set_input_delay {*}$outside -max $arrive [get_ports {au_valid au_quad}]
set_input_delay {*}$outside -min $from_ports [get_ports {au_valid au_quad}]
set_output_delay {*}$outside -max $leave [get_ports au_ready]
set_output_delay {*}$outside -min 0 [get_ports au_ready]

# filter
set_output_delay {*}$outside -max $leave [get_ports {flt_valid flt_data flt_tag}]
set_output_delay {*}$outside -min 0 [get_ports {flt_valid flt_data flt_tag}]
set_input_delay {*}$outside -max $arrive [get_ports flt_ready]
set_input_delay {*}$outside -min $from_ports [get_ports flt_ready]

# lookups to the banks
set_output_delay {*}$outside -max $leave [get_ports {bk_lk_valid bk_lk_set bk_lk_tag bk_lk_chunk bk_lk_seq}]
set_output_delay {*}$outside -min 0 [get_ports {bk_lk_valid bk_lk_set bk_lk_tag bk_lk_chunk bk_lk_seq}]
set_input_delay {*}$outside -max $arrive [get_ports bk_lk_credit]
set_input_delay {*}$outside -min 0 [get_ports bk_lk_credit]

# data stage head
set_output_delay {*}$outside -max $leave [get_ports bk_head_seq]
set_output_delay {*}$outside -min 0 [get_ports bk_head_seq]

# returns from the banks
set_input_delay {*}$outside -max $arrive [get_ports {bk_ret_valid bk_ret_data}]
set_input_delay {*}$outside -min 0 [get_ports {bk_ret_valid bk_ret_data}]
set_output_delay {*}$outside -max $leave [get_ports bk_ret_credit]
set_output_delay {*}$outside -min 0 [get_ports bk_ret_credit]

# miss requests from the banks
set_input_delay {*}$outside -max $arrive [get_ports {bk_req_valid bk_req_set bk_req_tag bk_req_way bk_req_sector_mask}]
set_input_delay {*}$outside -min 0 [get_ports {bk_req_valid bk_req_set bk_req_tag bk_req_way bk_req_sector_mask}]
set_output_delay {*}$outside -max $leave [get_ports bk_req_credit]
set_output_delay {*}$outside -min 0 [get_ports bk_req_credit]

# fill beats to the banks
set_output_delay {*}$outside -max $leave [get_ports {bk_fill_valid fill_w_* fill_e_*}]
set_output_delay {*}$outside -min 0 [get_ports {bk_fill_valid fill_w_* fill_e_*}]

# invalidate-all
set_output_delay {*}$outside -max $leave [get_ports bk_invalidate]
set_output_delay {*}$outside -min 0 [get_ports bk_invalidate]

# L2 link, through the top level's pipeline registers
set_output_delay {*}$outside -max $leave [get_ports {l2_req_valid l2_req_data}]
set_output_delay {*}$outside -min 0 [get_ports {l2_req_valid l2_req_data}]
set_input_delay {*}$outside -max $arrive [get_ports {l2_req_credit l2_fill_valid l2_fill_id l2_fill_sector l2_fill_data}]
set_input_delay {*}$outside -min 0 [get_ports {l2_req_credit l2_fill_valid l2_fill_id l2_fill_sector l2_fill_data}]

# configuration, status and events
set_input_delay {*}$outside -max $arrive [get_ports cfg_invalidate]
set_input_delay {*}$outside -min 0 [get_ports cfg_invalidate]
set_output_delay {*}$outside -max $leave [get_ports {inv_done status_in_flight status_idle ev_*}]
set_output_delay {*}$outside -min 0 [get_ports {inv_done status_in_flight status_idle ev_*}]

# scan chains
set_input_delay {*}$outside -max $arrive [get_ports scan_in]
set_input_delay {*}$outside -min $from_ports [get_ports scan_in]
set_output_delay {*}$outside -max $leave [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
