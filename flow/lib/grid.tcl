proc supply_connections {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# rails on M1 and M2, M5 and M6 straps, and the M6 straps as the block's supply pins
proc partition_grid {macros halo} {
  supply_connections
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # the SRAMs' supply pins are M4 bars; the core's M5 straps alone, one a net across a tag SRAM,
  # dropped 2.1% of the supply at its pins, so each SRAM gets M5 straps five times as dense
  define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
  pdngen
}

# rails and M5 and M6 straps in the channels, M7 straps over the whole die, and the M8 and M9 mesh
proc top_grid {blocks} {
  supply_connections
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  # the core is the die here, so the first M5 strap stands 1.5 um in from the edge: at 0.3 um its
  # via stacks' M4 pads broke end-of-line spacing to the edge pins on M4
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
  # M7 to M9 have 0.4 ohm a square here, and the partitions draw about 4 W/mm2 with their SRAMs:
  # at pitches of 10.8, 21.6 and 43.2 um the drop at the banks' pins was 11%, so these straps stand
  # twice (M7) and four times (M8, M9) as dense
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # the partitions' M6 straps are their supply pins, met by the M7 straps; the channels' straps stop
  # 1 um short of a partition, since ending at its edge they touched the wires into its M6 pins
  define_pdn_grid -name partition -macro -cells $blocks -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
  pdngen
}
