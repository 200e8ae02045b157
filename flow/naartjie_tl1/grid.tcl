# rails and M5 and M6 straps in the channels, M7 straps over the whole die, and the M8 and M9 mesh
supply_connections
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# the core is the die here, so the first M5 strap stands 1.5 um in from the edge: at 0.3 um its
# via stacks' M4 pads broke end-of-line spacing to the edge pins on M4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6

# M7 pairs straddle each bank column's centre line, where the drop analysis draws a partition's
# current from each of its M6 pins: 32 pitches lie between the two columns' centres, and M7 edges
# must stay on the 32 nm grid
set block [ord::get_db_block]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tl1_bank"} {
    set box [$inst getBBox]
    lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set centres [lsort -real -unique $centres]
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch [expr {0.032 * round(([lindex $centres end] - [lindex $centres 0]) / 32 / 0.032)}]
set m7_start [expr {0.032 * round(([lindex $centres 0] - $m7_width - $m7_spacing / 2) / 0.032)}]
set m7_offset [expr {0.032 * round(fmod($m7_start, $m7_pitch) / 0.032)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# straps that a revision's settings add to the pattern
if {[llength [info procs extra_m7_straps]] > 0} {
  extra_m7_straps
}

# M8 and M9 carry power only, so their straps are as wide and as close as the layer rules allow
# (2 um at most, 1 um apart); M9 keeps a pitch that divides the bump pitch of 43.2 um
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 3.2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the partitions' M6 straps are their supply pins, met by every M7 strap that crosses them; the
# channels' straps stop 1 um short of a partition, since ending at its edge they touched the
# wires into its M6 pins
define_pdn_grid -name partition -macro -cells $blocks -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
pdngen
