# a buffer of a clock trunk at a point, driving a clock net of its own name
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# the point of the given boxes (x0 y0 x1 y1, um) nearest to x y, kept inset from their edges
proc nearest_point {boxes x y {inset 1.0}} {
  set best {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + $inset), $x1 - $inset)}]
    set py [expr {min(max($y, $y0 + $inset), $y1 - $inset)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

# repeaters every span um or less along a trunk that runs from x0 y0 along x0 to the target's
# height and then across to it; each lands in the nearest row area
proc trunk_points {boxes x0 y0 x1 y1 span} {
  set first [expr {abs($y1 - $y0)}]
  set length [expr {$first + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / $span)) - 1}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    if {$along <= $first} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $first)}]
      set y $y1
    }
    lappend points [nearest_point $boxes $x $y]
  }
  return $points
}

# one branch of the trunk: a head buffer at the root, after which the delay chain grows, a strong
# driver beside it, repeaters along the strips and a tap at the group's point, which takes the sinks
proc trunk_branch {name trunk root_x root_y boxes tap_x tap_y sinks span} {
  set head [clock_buffer BUFx4_ASAP7_75t_R clk_head_$name $trunk $root_x $root_y]
  set driver [clock_buffer BUFx12_ASAP7_75t_R clk_drive_$name [[$head findITerm Y] getNet] $root_x $root_y]
  set previous [[$driver findITerm Y] getNet]
  set index 0
  foreach point [trunk_points $boxes $root_x $root_y $tap_x $tap_y $span] {
    lassign $point x y
    set repeater [clock_buffer BUFx12_ASAP7_75t_R clk_repeat_${name}_$index $previous $x $y]
    set previous [[$repeater findITerm Y] getNet]
    incr index
  }
  set tap [clock_buffer BUFx12_ASAP7_75t_R clk_tap_$name $previous $tap_x $tap_y]
  set net [[$tap findITerm Y] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# what a tap clocks, found through the tree below it: registers and latches, the registers behind
# clock gates, or a partition's clock pin
proc tap_members {tap} {
  set members {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        lappend members [list partition [$inst getName] [[$iterm getMTerm] getName]]
      } elseif {[string match ICG* $name]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $name]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $name]} {
        lappend members [list register [$inst getName]]
      }
    }
  }
  return $members
}

proc trunk_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_tap_(.+)$} [$inst getName] -> name]} {
      dict set taps $name $inst
    }
  }
  return $taps
}

# the port registers' latency inside each partition, from its view of the corner
proc partition_latencies {corner} {
  set views [dict create SS slow TT typical FF fast]
  set internal [dict create]
  foreach lib $::env(BLOCK_LIBS) {
    set file [open [string map [list _slow.lib _[dict get $views $corner].latency] $lib]]
    lassign [gets $file] master latency
    close $file
    dict set internal $master $latency
  }
  return $internal
}

# the mean arrival of each tap's registers, or a partition's pin arrival with its port registers'
# latency inside, at each loaded corner
proc trunk_arrivals {clock {only {}}} {
  set block [ord::get_db_block]
  set found [::clock_arrival::sinks $clock]
  set arrivals [dict create]
  dict for {corner pins} $found {
    set by_name [dict create]
    dict for {pin latency} $pins {
      dict set by_name [string map {\\ ""} [get_full_name [$pin instance]]] $latency
    }
    set internal [partition_latencies $corner]
    dict for {name tap} [trunk_taps] {
      if {[llength $only] && $name ni $only} {
        continue
      }
      set values {}
      foreach member [tap_members $tap] {
        lassign $member kind inst pin
        if {$kind eq "partition"} {
          set master [[[$block findInst $inst] getMaster] getName]
          lappend values [expr {[pin_latency [get_pins $inst/$pin] $clock $corner] + [dict get $internal $master]}]
        } elseif {[dict exists $by_name [string map {\\ ""} $inst]]} {
          lappend values [dict get $by_name [string map {\\ ""} $inst]]
        }
      }
      if {[llength $values] == 0} {
        error "clock: no arrival at the members of tap $name"
      }
      dict set arrivals $corner $name [list [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
  }
  return $arrivals
}

# every branch's chain grows or shrinks until its mean arrival at the first corner is within
# tolerance of the target, the latest branch's arrival when the balance starts; a buffer is taken
# as 25 ps at first, then as measured. refresh runs after each change and gives the new wires
# estimates on a placed layout; on extracted wires the new wires have none until they are routed,
# so there one round runs, and the stage's next round measures again
proc balance_trunk {clock tolerance step refresh {rounds 8}} {
  set corner [lindex [dict keys [::clock_arrival::sinks $clock]] 0]
  set means [dict create]
  dict for {name figures} [dict get [trunk_arrivals $clock] $corner] {
    dict set means $name [lindex $figures 1]
    puts [format "clock: trunk branch %s %.1f ps with %d chain buffers" $name [lindex $figures 1] \
      [llength [chain_buffers clk_delay_$name]]]
  }
  # a branch whose chain could lose buffers sets no target of its own
  set free {}
  dict for {name mean} $means {
    if {[llength [chain_buffers clk_delay_$name]] == 0} {
      lappend free $mean
    }
  }
  set target [tcl::mathfunc::max {*}[expr {[llength $free] ? $free : [dict values $means]}]]
  set leader [lindex [dict keys [dict filter $means value $target]] 0]
  set per_buffer [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set changed {}
    dict for {name mean} $means {
      set delay [expr {[dict exists $per_buffer $name] ? [dict get $per_buffer $name] : 25.0}]
      set gap [expr {$target - $mean}]
      set chain [llength [chain_buffers clk_delay_$name]]
      if {abs($gap) <= max($tolerance, 0.6 * $delay)} {
        continue
      } elseif {$gap > 0} {
        set count [expr {max(1, int($gap / $delay))}]
        lengthen_chain clk_head_$name clk_delay_$name BUFx4_ASAP7_75t_R $count $step
        lappend changed $name $count $mean
      } elseif {$chain > 0} {
        set count [expr {min($chain, max(1, int(-$gap / $delay)))}]
        shorten_chain clk_delay_$name $count
        lappend changed $name [expr {-$count}] $mean
      }
    }
    puts [format "clock: trunk round %d target %.1f ps, %d branches changed" $round $target [expr {[llength $changed] / 3}]]
    if {[llength $changed] == 0} {
      break
    }
    eval $refresh
    dict for {name figures} [dict get [trunk_arrivals $clock] $corner] {
      dict set means $name [lindex $figures 1]
    }
    foreach {name count mean} $changed {
      dict set per_buffer $name [expr {max(8.0, ([dict get $means $name] - $mean) / $count)}]
    }
  }
  tune_trunk $clock $leader
}

# the chains come in steps of a buffer; the last buffer of each then takes the size and threshold
# that bring its branch closest to the leading branch at every loaded corner together
proc tune_trunk {clock leader} {
  set masters {}
  foreach name {BUFx2 BUFx4 BUFx8} {
    foreach vt {R L SL} {
      lappend masters [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clk_tap_(.+)$} [$inst getName] -> name] || $name eq $leader} {
      continue
    }
    set last [lindex [chain_buffers clk_delay_$name] end]
    if {$last eq ""} {
      continue
    }
    set best [$last getMaster]
    set best_cost ""
    foreach master [concat [list $best] $masters] {
      $last swapMaster $master
      set cost 0.0
      dict for {corner groups} [trunk_arrivals $clock [list $name $leader]] {
        set cost [expr {$cost + abs([lindex [dict get $groups $name] 1] - [lindex [dict get $groups $leader] 1])}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $master
        set best_cost $cost
      }
    }
    $last swapMaster $best
  }
}

# the number of cells from the clock port to a register's clock pin
proc clock_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$depth < 100} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $depth
    }
    incr depth
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return $depth
    }
    set net $next
  }
  return $depth
}

proc report_trunk {clock} {
  dict for {corner groups} [trunk_arrivals $clock] {
    dict for {name figures} $groups {
      lassign $figures low mean high count
      set chain [llength [chain_buffers clk_delay_$name]]
      puts [format "figure clock_trunk %s %s members %d chain %d min_ps %.1f mean_ps %.1f max_ps %.1f" \
        $corner $name $count $chain $low $mean $high]
    }
  }
  set deepest 0
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set deepest [expr {max($deepest, [clock_depth $clock_pin])}]
    }
  }
  puts "figure clock_trunk depth_cells $deepest"
}
