source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/$level/setup.tcl
source $::env(PLAN)

read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# outline from the base netlists' areas
initialize_floorplan -die_area [dict get $plan ${outline}_die] -core_area [dict get $plan ${outline}_core] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros, pins and keep-outs
source $::env(FLOW_DIR)/$level/floorplan.tcl

# rows around macros, taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
report_stage floorplan
