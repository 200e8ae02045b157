set macros {fakeregfile_64x64}
set outline hub

# floorplan
set macro_halo 2.0
set window_center 0.72
set tap_distance 25

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set clock_rc_layer M5
set routing_adjustment 0.25

# global route
# at 0.25 the overflow lay on M3, M5 and M6 while M2 and M4 stayed under a third used, so
# those three get more of their tracks; M2 keeps its share for pin access
set route_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.15}
set route_cut_direction horizontal

# placement
set place_density 0.75
set place_overflow 0.1
set place_options {-timing_driven -routability_driven}

# input buffers at the pins, held before placement by timing
set hold_input_buffers 1
set input_buffer BUFx2_ASAP7_75t_R

# spare cells
# one cluster in each square of the grid that holds at least ten logic cells, at their middle; the
# library has no two-input multiplexer, so AO22 with an inverter stands in for one
set spare_pitch 17
set spare_min_cells 10
set spare_clock clk
set spare_mix {INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1}
set spare_large_pattern ""
set spare_large_share 1.0
set spare_large_mix {}

# scan
set scan_chains 6
set scan_clocks {clk}
set scan_max_length 1500
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24
set scan_lockup DLLx1_ASAP7_75t_R

# paths from an input port to an output port that repair cannot fit
set port_paths {}

# clock tree
# hold is repaired to a few ps over the limit, since the fast corner is checked at sign-off
set hold_margin 5

# the 950 MHz grade changes only what its own file sets
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "950"} {
  source $::env(FLOW_DIR)/$level/setup-950.tcl
}

# the repair after routing keeps its default wire length
set repair_design_options {}
