set macros {}
set blocks {tl1_bank tl1_hub}
set outline top

# floorplan
set macro_halo 1.0
set tap_distance 25
set link_spread 30.0
set axi_span 60.0
# the repeaters of the L2 link's wires into the hub, one on each, in the middle of the west street
set repeater_bay_width 16.0

# the top's own cells by function
set module_groups {u_axi_frontend.* control u_register_file.* control u_aclk_mux.* control
  u_event_capture.* top u_l2_link.* link u_port_gate.* top}
set port_groups {axi_* control l2_* link au_* top flt_* top}
set control_span 80.0
set level_group top_cells

# layers
set signal_layers M2-M7
set clock_layers M4-M7
# the top's long clock wires route mostly on M6 and M7; estimated on M5 they came out 60 to 100 ps
# later than extracted at some registers, which unbalanced the tree after routing
set clock_rc_layer M6
set routing_adjustment 0.25

# placement
# the top's cells are few against the area of the partitions, so spreading must end
# with almost none left over a partition, where no row could take them
set place_density 0.6
set place_overflow 0.02

# the placer's own repair adds buffers outside the strips' group, which it then cannot place,
# so the top is placed by wire length and congestion, and repaired after
set place_options {-routability_driven}

# the top's inputs are buffered at detailed placement, like its outputs
set hold_input_buffers 0

# spare cells
# one cluster in each square of the grid that holds at least ten logic cells, at their middle; the
# library has no two-input multiplexer, so AO22 with an inverter stands in for one
set spare_pitch 40
set spare_min_cells 10
set spare_clock clk
set spare_mix {INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1}
# the squares beside the register file, where a tenth or more of their cells belong to it, take a
# larger mix, sized for changes to the registers and counters
set spare_large_pattern u_register_file*
set spare_large_share 0.1
set spare_large_mix {INVx1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 6 AND3x1_ASAP7_75t_R 2 NAND3x1_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2 OR3x1_ASAP7_75t_R 2
  AO21x1_ASAP7_75t_R 4 AOI21x1_ASAP7_75t_R 4 OA21x2_ASAP7_75t_R 4 AO22x1_ASAP7_75t_R 2 AO31x2_ASAP7_75t_R 5
  XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}

# scan
set scan_chains 4
set scan_clocks {aclk clk}
set scan_max_length 1500
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24
set scan_lockup DLLx1_ASAP7_75t_R

# global route
set route_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set route_cut_direction vertical

# the street between banks 0 and 1, which the L2 link crosses to the hub, and the south strip
# below the hub, where the filter's data leave
proc route_regions {plan} {
  lassign [dict get $plan top_die] - - die_x1 -
  lassign [dict get $plan hub_origin] hub_x
  set street_y0 [expr {[dict get $plan south_strip] + [dict get $plan bank_height]}]
  set street_y1 [expr {$street_y0 + [dict get $plan street]}]
  return [list \
    west_street [list [dict get $plan west_strip] $street_y0 $hub_x $street_y1] \
    south_strip [list 0 0 $die_x1 [dict get $plan south_strip]]]
}

# rst_n gates l2_req_valid, au_ready and flt_valid in the same cycle, as the interface asks, so
# these paths run from an aclk-timed input to clk-timed outputs and are fitted between hold and
# setup by hand
set port_paths {l2_req_valid au_ready flt_valid}
set port_path_input rst_n
set port_path_buffer BUFx4_ASAP7_75t_R

# the repair after routing buffers every wire over 150 um: sign-off read 204 ps of slew at the far
# end of a 220 um wire whose far end the layout's own timing read at 174 ps
set repair_design_options {-max_wire_length 150}

# in shift mode the chip counts the inputs from the mean arrival at every register, which stands
# before the top's own mean at SS (the shift constraints, port budgets), so the paths from inputs
# into registers are also judged at SS against a launch 30 ps earlier, and padded at the register
set shift_port_hold_allowance 30
set shift_allowance_corner SS
set shift_pad_buffer BUFx2_ASAP7_75t_R

# clock tree
# hold is repaired to 10 ps over the limit: the shift-mode hold of the base revision read 5.1 ps
# better at sign-off than on the layout's own extraction (+0.6 against -4.5 ps at FF), and the two
# extractions disagree in either direction by about that much
set hold_margin 10

# the 950 MHz grade changes only what its own file sets
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "950"} {
  source $::env(FLOW_DIR)/$level/setup-950.tcl
}
