# the 950 MHz grade

# extra VSS straps on M7
# The drop analysis draws each partition's current from the middle of each of its M6 pin straps.
# The pattern above puts a VDD strap on a bank's centre line, where the long straps' middles lie,
# and leaves the nearest VSS strap 0.7 um to one side, and 2.0 to 2.1 um from the middles of the
# shorter straps; at the grade's power that step onto the VSS pins took the top's VSS drop to
# 2.17%. Each middle that lies farther than 0.4 um from a VSS strap gets one: on the middle where
# it is free, else beside the VDD strap that covers it.
proc extra_m7_straps {} {
  global m7_width m7_spacing m7_pitch m7_offset
  set block [ord::get_db_block]
  set core_x [um [[$block getCoreArea] xMin]]
  set step [expr {$m7_width + $m7_spacing}]
  set grid 0.032

  # strap centres of the pattern, which the offset gives: VSS first, VDD a strap and a space on
  set count [expr {int(ceil([um [[$block getCoreArea] dx]] / $m7_pitch)) + 1}]
  set straps [dict create VDD {} VSS {}]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend straps VSS [expr {$core_x + $m7_offset + $i * $m7_pitch}]
    dict lappend straps VDD [expr {$core_x + $m7_offset + $i * $m7_pitch + $step}]
  }

  # a VSS strap in the middle of each gap of the pattern over the banks, which doubles the V6
  # arrays onto their VSS pins and the M7 under the M8 mesh there
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tl1_bank"} {
      continue
    }
    set box [$inst getBBox]
    foreach x [dict get $straps VSS] {
      set centre [expr {$x + $m7_pitch / 2}]
      set gap [tcl::mathfunc::min {*}[lmap other [concat [dict get $straps VDD] [dict get $straps VSS]] {expr {abs($other - $centre)}}]]
      if {$centre - $m7_width / 2 < [um [$box xMin]] || $centre + $m7_width / 2 > [um [$box xMax]] || $gap < $step} {
        continue
      }
      set offset [expr {round(($centre - $core_x) / $grid) * $grid}]
      add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $offset -number_of_straps 1 -nets VSS
      dict lappend straps VSS [expr {$core_x + $offset}]
      incr added
    }
  }
  puts "figure power mid_gap_vss_straps $added"

  # middles of the partitions' VSS pin straps
  set middles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "VSS"} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {[$layer getName] ne "M6"} {
          continue
        }
        lappend middles [expr {round(([um [$box xMin]] + [um [$box xMax]]) / 2 / $grid) * $grid}]
      }
    }
  }

  set added 0
  foreach middle [lsort -real -unique $middles] {
    set nearest [tcl::mathfunc::min {*}[lmap x [dict get $straps VSS] {expr {abs($x - $middle)}}]]
    if {$nearest <= 0.4} {
      continue
    }
    set blocking {}
    foreach x [dict get $straps VDD] {
      if {abs($x - $middle) < $step} {
        lappend blocking $x
      }
    }
    if {[llength $blocking] == 0} {
      set centre $middle
    } else {
      set vdd [lindex $blocking 0]
      set centre [expr {$middle < $vdd ? $vdd - $step : $vdd + $step}]
      if {[tcl::mathfunc::min {*}[lmap x [dict get $straps VSS] {expr {abs($x - $centre)}}]] < $step} {
        set centre [expr {$middle < $vdd ? $vdd + $step : $vdd - $step}]
      }
    }
    set others [concat [dict get $straps VDD] [dict get $straps VSS]]
    if {[tcl::mathfunc::min {*}[lmap x $others {expr {abs($x - $centre)}}]] < $step - 1e-6} {
      continue
    }
    set offset [expr {round(($centre - $core_x) / $grid) * $grid}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $offset -number_of_straps 1 -nets VSS
    dict lappend straps VSS [expr {$core_x + $offset}]
    incr added
    puts [format "figure power extra_vss_strap_um %.3f middle %.3f" [expr {$core_x + $offset}] $middle]
  }
  puts "figure power extra_vss_straps $added"
}

# scan
# a chain's direction counts the wire to its scan output as well as that from its scan input: one
# of the grade's trials ended a chain in the front end, 17 buffers from its output, and missed the
# output's functional budget by 337 ps at sign-off
set scan_orient_both_ends 1
