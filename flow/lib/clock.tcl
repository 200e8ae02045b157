proc macro_clock_pins {pin_names} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# the tree builder gives macros a tree of their own, balanced apart from the registers, which
# clocked the SRAMs well before their flops; their clock pins are taken off before the tree
# and put on the register tree after it
proc detach_macro_clocks {pins} {
  set detached {}
  foreach iterm $pins {
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  return $detached
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# true where the net is reached from the clock port through buffers and inverters alone
proc ungated_clock_net {net root} {
  while {$net ne $root} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 1
}

# leaf nets of the tree: driven by a tree buffer, ungated, with register clock pins on them
proc register_leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {$net eq $root} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0 && [ungated_clock_net $net $root]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# each macro clock pin gets a buffer of its own beside it, fed from the net that feeds the nearest
# register leaf: its 25 fF on a leaf delayed that leaf's registers and the SRAM by 70 to 90 ps
proc hang_macro_clocks {detached buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set hung {}
  set index 0
  foreach entry $detached {
    lassign $entry iterm root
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
      error "clock: no register leaf of [$root getName] for [[$iterm getInst] getName]"
    }
    set feed ""
    foreach input [[[net_driver $best] getInst] getITerms] {
      if {[$input isInputSignal]} {
        set feed [$input getNet]
      }
    }
    set inst [odb::dbInst_create $block $master clock_macro_buffer_$index]
    set net [odb::dbNet_create $block clock_macro_$index]
    $net setSigType CLOCK
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $feed
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $iterm connect $net
    set macro [[$iterm getInst] getBBox]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
      set x [expr {[$macro xMin] - [dbu 3.0]}]
    } else {
      set x [expr {[$macro xMax] + [dbu 3.0]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend hung [list $iterm $net [expr {abs($x - [lindex [iterm_center $iterm] 0])}]]
    incr index
  }
  return $hung
}

# latency of every register clock pin, midway between early and late, from the constraints' helper
# the helper counts the SRAMs as registers here, so they are taken out
proc register_latencies {clock} {
  set found [::clock_arrival::sinks $clock]
  set latencies {}
  dict for {pin latency} [dict get $found [lindex [dict keys $found] 0]] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      dict set latencies $pin $latency
    }
  }
  return $latencies
}

proc pin_latency {pin clock {corner ""}} {
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  # with several corners loaded, the first (the slow one) is read unless another is named
  set scene {}
  if {$corner ne ""} {
    set scene [list -scene $corner]
  } elseif {[info exists ::repair_corners]} {
    set scene [list -scene [lindex $::repair_corners 0]]
  }
  with_output_to_variable text [list report_arrival -digits 6 {*}$scene $pin]
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2 - $rise}]
}

proc mean_latency {clock} {
  set values [dict values [register_latencies $clock]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# mean register arrival of a clock at each loaded corner
proc corner_mean_latencies {clock} {
  set means {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set values {}
    dict for {pin latency} $pins {
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {![[$inst getMaster] isBlock]} {
        lappend values $latency
      }
    }
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# a chain of buffers, named PREFIX_0 upwards, between a clock mux's output and the tree behind it
proc chain_buffers {prefix} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index]} {
      lappend buffers [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $buffers] {lindex $entry 1}]
}

proc chain_end {root prefix} {
  set buffers [chain_buffers $prefix]
  if {[llength $buffers] == 0} {
    return [[[ord::get_db_block] findInst $root] findITerm Y]
  }
  return [[lindex $buffers end] findITerm Y]
}

# new buffers stand step um apart, alternately above and below the chain's end, so that wire
# carries part of each one's delay as it does in the tree: a chain of lone buffers ran slower than
# the tree at SS and faster at FF, and cost 40 ps of the window on paths between the two clocks
proc lengthen_chain {root prefix master count step} {
  set block [ord::get_db_block]
  set driver [chain_end $root $prefix]
  set net [$driver getNet]
  lassign [iterm_center $driver] x y
  set die [$block getDieArea]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set first [llength [chain_buffers $prefix]]
  set previous $net
  set offset [dbu $step]
  if {$y + $offset > [$die yMax]} {
    set offset [expr {-$offset}]
  }
  for {set i $first} {$i < $first + $count} {incr i} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$i]
    set out [odb::dbNet_create $block ${prefix}_net_$i]
    $out setSigType CLOCK
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $previous
      } elseif {[$pin isOutputSignal]} {
        $pin connect $out
      }
    }
    set y [expr {$y + $offset}]
    set offset [expr {-$offset}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set previous $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
}

proc shorten_chain {prefix count} {
  for {set i 0} {$i < $count} {incr i} {
    set last [lindex [chain_buffers $prefix] end]
    if {$last eq ""} {
      return
    }
    set input ""
    foreach pin [$last getITerms] {
      if {[$pin isInputSignal]} {
        set input [$pin getNet]
      }
    }
    set out [[$last findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [$out getITerms] [$last findITerm Y]]
    odb::dbInst_destroy $last
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $out
  }
}

# the chain grows or shrinks until the delayed clock's mean register arrival is within 15 ps of the
# other clock's; the delay of a buffer is taken as 30 ps at first, and then as each step measured it
proc balance_clock_chain {delayed reference root prefix master step} {
  set per_buffer 30.0
  set gap [expr {[mean_latency $reference] - [mean_latency $delayed]}]
  for {set round 0} {$round < 10} {incr round} {
    puts [format "clock: %s %.1f ps before %s with %d chain buffers" $delayed $gap $reference [llength [chain_buffers $prefix]]]
    set count [expr {int(abs($gap) / $per_buffer)}]
    if {abs($gap) <= 15.0 || $count < 1} {
      break
    }
    if {$gap > 0} {
      lengthen_chain $root $prefix $master $count $step
    } else {
      shorten_chain $prefix $count
    }
    set previous $gap
    set gap [expr {[mean_latency $reference] - [mean_latency $delayed]}]
    set per_buffer [expr {max(10.0, abs($previous - $gap) / $count)}]
  }
  puts [format "figure clock_chain %s buffers %d" $delayed [llength [chain_buffers $prefix]]]
  puts [format "figure clock_chain %s insertion_mean_ps %.1f" $delayed [mean_latency $delayed]]
  puts [format "figure clock_chain %s insertion_mean_ps %.1f" $reference [mean_latency $reference]]
}

# the chain's buffers come in steps of 40 ps or so; the last two then take the size and threshold
# that bring the two clocks' mean arrivals closest at every loaded corner together
proc tune_clock_chain {delayed reference prefix} {
  set masters {}
  foreach name {BUFx2 BUFx4 BUFx8} {
    foreach vt {R L SL} {
      lappend masters [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
    }
  }
  set targets [dict values [corner_mean_latencies $reference]]
  foreach inst [lrange [chain_buffers $prefix] end-1 end] {
    set best [$inst getMaster]
    set best_cost ""
    foreach master [concat [list $best] $masters] {
      $inst swapMaster $master
      set cost 0.0
      foreach target $targets mean [dict values [corner_mean_latencies $delayed]] {
        set cost [expr {$cost + abs($target - $mean)}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $master
        set best_cost $cost
      }
    }
    $inst swapMaster $best
  }
  dict for {corner mean} [corner_mean_latencies $delayed] {
    puts [format "figure clock_chain %s %s insertion_mean_ps %.1f %s %.1f" $delayed $corner $mean $reference \
      [dict get [corner_mean_latencies $reference] $corner]]
  }
}

# the tree builder balances a partition's clock pin to the insertion delay in its view, which runs
# to its slowest registers; on the routed and extracted layout each partition's pin is delayed by
# buffers in front of it until its port registers, at the latency that the partition's view stage
# measured, meet the mean of the level's own registers at the slow corner. The wires that follow
# are routed by the caller; with adjust at 0 the arrivals are only reported
proc balance_partition_clocks {clock tolerance adjust} {
  set block [ord::get_db_block]
  set internal [dict create]
  foreach lib $::env(BLOCK_LIBS) {
    set file [open [file rootname $lib].latency]
    lassign [gets $file] master latency
    close $file
    dict set internal $master $latency
  }
  set target [mean_latency $clock]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $internal $master]} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/$clock]
    set added 0
    while 1 {
      set arrival [expr {[pin_latency $pin $clock] + [dict get $internal $master]}]
      if {!$adjust || $arrival >= $target - $tolerance || $added == 4} {
        break
      }
      # each buffer stands beside the one that drives the pin and takes its size, so that the long
      # wire to the pin keeps a driver of its strength and the new wire is short
      set driver [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
      set location [lmap value [$driver getLocation] {um $value}]
      insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pin \
        -location $location -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
      incr added
    }
    puts [format "figure clock_balance %s buffers %d port_registers_ps %.1f target_ps %.1f" \
      $name $added $arrival $target]
  }
}
