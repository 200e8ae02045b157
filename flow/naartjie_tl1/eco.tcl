# the tree's arrivals shift once its wires are extracted, so the aclk chain is balanced again, and
# in every later round on the wires routed after the changes
proc level_eco_round {} {
  balance_clock_chain aclk clk u_aclk_mux.u_mux aclk_delay BUFx4_ASAP7_75t_R 30.0
  tune_clock_chain aclk clk aclk_delay
}
level_eco_round

# the partitions' port registers against the strips' registers on the extracted wires
balance_partition_clocks clk 10.0 0

# the L2 link's fill registers drive the hub's pins across the west street, 130 um of wire that no
# buffer can break: as SDFHx2 they gave 224 ps slews at the hub, so they take the strongest scan
# flip-flop, which repair then leaves alone
foreach pin [get_pins u_hub/l2_fill_*] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^SDFHx[0-9]_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    $inst swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$vt]
    $inst setDoNotTouch 1
  }
}

# the routed wires that follow the ECO move the top's slack by 5 to 15 ps, against a few ps in the
# partitions, so setup is repaired here with 15 ps in hand before the stage's own repair
repair_timing -setup -setup_margin 15
