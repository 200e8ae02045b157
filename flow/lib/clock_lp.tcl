# in lp each SRAM clock pin is driven by the clock gate of its wrapper, whose output feeds that pin
# alone, so the gate takes the SRAM's place on the register tree: these two steps replace the
# ones of lib/clock.tcl that the level's clock step calls

# the gate whose output reaches an SRAM clock pin
proc macro_clock_gate {iterm} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
  }
  if {[llength [$net getITerms]] != 2} {
    error "clock: the gate [[$driver getInst] getName] drives more than [[$iterm getInst] getName]"
  }
  return [$driver getInst]
}

# each gate's clock pin is taken off before the tree; the SRAM pin stays on the gate
proc detach_macro_clocks {pins} {
  set detached {}
  foreach iterm $pins {
    set clock [[macro_clock_gate $iterm] findITerm CLK]
    lappend detached [list $iterm [$clock getNet]]
    $clock disconnect
  }
  return $detached
}

# each gate is fed from the net that feeds the register leaf nearest its SRAM pin, and stands beside
# the SRAM; it drives the pin through a buffer of its own at the pin, since an ICGx1 on the pin's
# 25 fF gave about 370 ps of slew at SS
proc hang_macro_clocks {detached buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set hung {}
  set index 0
  foreach entry $detached {
    lassign $entry iterm root
    set gate [macro_clock_gate $iterm]
    lassign [iterm_center $iterm] x y
    set best NULL
    set best_distance 0
    foreach net [register_leaf_nets $root] {
      lassign [iterm_center [net_driver $net]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "clock: no register leaf of [$root getName] for [$gate getName]"
    }
    set feed ""
    foreach input [[[net_driver $best] getInst] getITerms] {
      if {[$input isInputSignal]} {
        set feed [$input getNet]
      }
    }
    [$gate findITerm CLK] connect $feed

    # buffer at the pin, on the gate's output
    set gated [$iterm getNet]
    $gated setSigType CLOCK
    set inst [odb::dbInst_create $block $master clock_macro_buffer_$index]
    set net [odb::dbNet_create $block clock_macro_$index]
    $net setSigType CLOCK
    $iterm disconnect
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $gated
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $iterm connect $net

    # the buffer in the first free row outside the SRAM, the gate beyond it
    set macro [[$iterm getInst] getBBox]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
      set side -1
      set edge [$macro xMin]
    } else {
      set side 1
      set edge [$macro xMax]
    }
    set buffer_x [expr {$edge + $side * [dbu 3.0]}]
    $inst setLocation $buffer_x $y
    $inst setPlacementStatus PLACED
    $gate setLocation [expr {$edge + $side * [dbu 5.0]}] $y
    $gate setPlacementStatus PLACED
    lappend hung [list $iterm $net [expr {abs($buffer_x - [lindex [iterm_center $iterm] 0])}]]
    incr index
  }
  return $hung
}

# the gate behind an SRAM clock pin, through the buffers between them
proc clock_gate_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      return $inst
    }
    if {![string match BUF* $name]} {
      break
    }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  error "clock: no clock gate behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a leaf buffer that the tree builder left far from the sinks that it drives is moved to their
# middle before legalisation; lp's bank had a leaf buffer of a miss entry's gate 53 um from its six
# flip-flops, whose clock pins sign-off read at 75.7 ps of slew at TT against 60
proc centre_leaf_buffers {reach} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [iterm_center [$inst findITerm Y]] here_x here_y
    if {abs($x - $here_x) + abs($y - $here_y) > $reach} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts [format "figure cts leaf_buffers_centred %d" $moved]
}
