# gatesyn tools/synth.tcl, with its inputs in the environment that tools/synth.mk sets
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set sdc $env(SYNTH_SDC)
set sources $env(SYNTH_SOURCES)
set macro_libs $env(SYNTH_MACRO_LIBS)
set blackboxes $env(SYNTH_BLACKBOXES)
set_thread_count $env(SYNTH_THREADS)

# standard cells at the slow corner, in three thresholds
set cell_dir [file join $env(PLATFORM_DIR) lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $cell_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
    read_liberty $file
  }
}

# macros last, since the first library sets the units
foreach file $macro_libs {
  read_liberty $file
}

# barred cells
# scan replaces every flip-flop by SDFH or SDFL after synthesis, so flip-flops without
# such a twin are barred; the platform bars its smallest sizes (xp, x1p) for pin access
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# registers
# every register of the RTL keeps its name and its own flip-flop, and stores its own
# value, so that the netlist checks pair each one with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# clock gates
# ICGx4 drives 16 flip-flops and their local wire within the clock slew limit
set_clock_gating -cells ICGx4_ASAP7_75t_R -min_bits 4 -max_bits 16

# design
set options [list -top $top]
foreach module $blackboxes {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# a setup uncertainty of synthesis's own, over the constraints', leaves room for what layout loses
if {[info exists env(SYNTH_SETUP_UNCERTAINTY)] && $env(SYNTH_SETUP_UNCERTAINTY) ne ""} {
  set_clock_uncertainty -setup $env(SYNTH_SETUP_UNCERTAINTY) [all_clocks]
}

# synthesis
synthesize -stages $out/stages

# results
write_netlist $out/synth.v
write_hints $out/hints
file delete -force $out/stages
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
