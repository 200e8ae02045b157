proc scan_twin {master} {
  set name [$master getName]
  if {[regexp {^DFF[HL]Qx[0-9]+_} $name]} {
    error "scan: $name has no scan twin with the same output, so synthesis must not use it"
  }
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive vt]} {
    return [[ord::get_db] findMaster SDF${edge}x${drive}_$vt]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# nets that the flow keeps whole are released while scan edits their pins, then held again
proc release_nets {nets} {
  set held {}
  foreach net $nets {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  return $held
}

proc hold_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

proc attach {iterm net} {
  set held [release_nets [list [$iterm getNet] $net]]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  hold_nets $held
}

proc scan_swap {enable} {
  set block [ord::get_db_block]
  set enable_net [port_net $enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    set held [release_nets [dict values $nets]]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    hold_nets $held
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  global_connect
  return $swapped
}

# synthesis ties the test enable of the gates that it infers low: each gate takes the scan enable
# instead, so that every gate is open in shift and its registers see each shift clock
proc scan_open_gates {enable} {
  set enable_net [port_net $enable]
  set gates 0
  set moved 0
  set old_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getId] == [$enable_net getId]} {
      continue
    }
    if {$net ne "NULL"} {
      lappend old_nets $net
    }
    attach $pin $enable_net
    incr moved
  }
  foreach net [lsort -unique $old_nets] {
    remove_dead_drivers $net
  }
  return [list $gates $moved]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine over horizontal bands, so that each chain covers one slab of the core
proc scan_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_xy $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc new_net {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findNet "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return [odb::dbNet_create $block "${prefix}_$index"]
}

proc new_inst {master prefix near} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_$index"]
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  return $inst
}

# remove the cells that drove a scan output before stitching, once nothing reads them
proc remove_dead_drivers {net} {
  if {[llength [$net getITerms]] > 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set inputs {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          odb::dbInst_destroy $inst
          foreach input $inputs {
            remove_dead_drivers $input
          }
        }
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc clock_of {flops clocks} {
  set domain {}
  foreach clock $clocks {
    foreach cell [all_registers -clock $clock -cells] {
      set name [get_full_name $cell]
      if {![dict exists $domain $name]} {
        dict set domain $name $clock
      }
    }
  }
  # the timer names cells without the database's escapes
  set result {}
  foreach flop $flops {
    set name [string map {\\ {}} [$flop getName]]
    if {![dict exists $domain $name]} {
      error "scan: $name is on none of the clocks $clocks"
    }
    dict set result [$flop getName] [dict get $domain $name]
  }
  return $result
}

# the level's own scan ports: those that no partition's chain takes already
proc free_scan_ports {count} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend inputs $bit
    }
  }
  set inputs [lsort -integer $inputs]
  if {[llength $inputs] != $count} {
    error "scan: [llength $inputs] free scan inputs, $count chains wanted"
  }
  set ports {}
  foreach bit $inputs {
    lappend ports [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
  }
  return $ports
}

proc scan_stitch {count clocks max_length lockup buffer} {
  set block [ord::get_db_block]
  set ports [free_scan_ports $count]
  set inputs {}
  set outputs {}
  foreach pair $ports {
    lappend inputs [lindex $pair 0]
    lappend outputs [lindex $pair 1]
  }
  set flops [scan_flops]
  set count [llength $flops]
  set chains [llength $inputs]
  set core [$block getCoreArea]
  set band [expr {max([dbu 2.16], int(2.0 * sqrt(double([$core dx]) * [$core dy] / max($count, 1))))}]

  set domain [clock_of $flops $clocks]
  set order {}
  foreach clock $clocks {
    set group {}
    foreach flop $flops {
      if {[dict get $domain [$flop getName]] eq $clock} {
        lappend group $flop
      }
    }
    lappend order {*}[scan_order $group $band]
  }

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    # an over-long chain is still built, so that later stages can run; the floorplan check fails it
    if {$length > $max_length} {
      puts "warning: scan chain $chain holds $length flops, over $max_length"
    }
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # each chain starts at its end nearer its scan input, to keep that port's path short
    set box [[[ord::get_db_block] findBTerm [lindex $inputs $chain]] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [inst_xy [lindex $members 0]] fx fy
    lassign [inst_xy [lindex $members end]] lx ly
    set forward [expr {abs($fx - $px) + abs($fy - $py)}]
    set backward [expr {abs($lx - $px) + abs($ly - $py)}]
    # where a level asks, the scan output's wire counts too
    if {[info exists ::scan_orient_both_ends] && $::scan_orient_both_ends} {
      set box [[[ord::get_db_block] findBTerm [lindex $outputs $chain]] getBBox]
      set ox [expr {([$box xMin] + [$box xMax]) / 2}]
      set oy [expr {([$box yMin] + [$box yMax]) / 2}]
      set forward [expr {$forward + abs($lx - $ox) + abs($ly - $oy)}]
      set backward [expr {$backward + abs($fx - $ox) + abs($fy - $oy)}]
    }
    if {$backward < $forward} {
      set members [lreverse $members]
    }

    set previous_net [port_net [lindex $inputs $chain]]
    set previous_clock ""
    set previous_flop ""
    foreach flop $members {
      set clock [dict get $domain [$flop getName]]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        # the launching clock holds the latch open for half a cycle, so skew between the trees cannot break hold
        set latch [new_inst $lockup scan_lockup [lrange [inst_xy $flop] 0 1]]
        attach [$latch findITerm D] $previous_net
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set previous_net [new_net scan_lockup_net]
        [$latch findITerm Q] connect $previous_net
      }
      attach [$flop findITerm SI] $previous_net
      set previous_net [[$flop findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [new_net scan_net]
        [$flop findITerm QN] connect $previous_net
      }
      set previous_clock $clock
      set previous_flop $flop
    }

    set bterm [$block findBTerm [lindex $outputs $chain]]
    set old [$bterm getNet]
    set out_net [new_net scan_out_net]
    $bterm connect $out_net
    set driver [new_inst $buffer scan_out_buffer [inst_xy [lindex $members end]]]
    attach [$driver findITerm A] $previous_net
    [$driver findITerm Y] connect $out_net
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    puts "figure scan chain_[lindex $inputs $chain] $length"
  }
  global_connect
}

proc split_sinks {sinks max_fanout} {
  if {[llength $sinks] <= $max_fanout} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
                 [split_sinks [lrange $sorted $half end] $max_fanout]]
}

# a buffer tree by recursive bisection of the sinks' locations, built level by level up to the port
proc scan_enable_tree {enable buffer max_fanout} {
  set root [port_net $enable]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [inst_xy [$iterm getInst]] x y
      }
      lappend sinks [list $iterm $x $y]
    }
  }
  set buffers 0
  while {[llength $sinks] > $max_fanout} {
    set drivers {}
    foreach group [split_sinks $sinks $max_fanout] {
      set x 0
      set y 0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set inst [new_inst $buffer scan_enable_buffer [list $x $y]]
      set net [new_net scan_enable_net]
      [$inst findITerm Y] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      set input [$inst findITerm A]
      $input connect $root
      lappend drivers [list $input $x $y]
      incr buffers
    }
    set sinks $drivers
  }
  global_connect
  puts "figure scan enable_buffers $buffers"
}
