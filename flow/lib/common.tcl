set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set level $::env(LEVEL)

set_thread_count $::env(THREADS)

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# SS unless a stage names another corner; a stage that repairs hold loads SS and FF together
# (set ::repair_corners before sourcing this file), setup being judged at the first and hold at
# the second
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc corner_libraries {corner} {
  global platform
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] {
        if {![string match *250407* $lib]} {
          lappend libs $lib
        }
      }
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the SRAMs have a typical view only, read at every corner
  foreach macro $::macros {
    lappend libs $platform/lib/NLDM/$macro.lib
  }
  # a partition's view of the same corner where one exists, else the slow one
  set views [dict create SS slow TT typical FF fast]
  foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    set view [string map [list _slow.lib _[dict get $views $corner].lib] $lib]
    lappend libs [expr {[file exists $view] ? $view : $lib}]
  }
  return $libs
}

proc read_libraries {} {
  global platform corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
    read_lef $lef
  }
  if {[info exists ::repair_corners]} {
    define_corners {*}$::repair_corners
    foreach name $::repair_corners {
      foreach lib [corner_libraries $name] {
        read_liberty -corner $name $lib
      }
    }
  } else {
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
  }
}

# wire and layer settings that every stage after the floorplan repeats
proc set_layer_settings {} {
  global platform
  source $platform/setRC.tcl
  # clock wires are estimated on the layer where the tree will mostly run, not by the platform's average
  set_wire_rc -clock -layer $::clock_rc_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
}

# cells without a group join the group that most of their neighbours on small nets are in, over
# as many rounds as a chain of them needs; those left over join the fallback group
proc join_groups_by_neighbours {insts fallback {largest 64}} {
  set waiting {}
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      lappend waiting $inst
    }
  }
  while {[llength $waiting] > 0} {
    set decided {}
    set left {}
    foreach inst $waiting {
      array unset votes
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $largest} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            incr votes([$group getName])
          }
        }
      }
      set best ""
      set most 0
      foreach {name count} [array get votes] {
        if {$count > $most || ($count == $most && $name < $best)} {
          set best $name
          set most $count
        }
      }
      if {$best eq ""} {
        lappend left $inst
      } else {
        lappend decided $inst $best
      }
    }
    if {[llength $decided] == 0} {
      break
    }
    set block [ord::get_db_block]
    foreach {inst name} $decided {
      [$block findGroup $name] addInst $inst
    }
    set waiting $left
  }
  foreach inst $waiting {
    $fallback addInst $inst
  }
}

# a cell that repair or the tree put over a partition or a keep-out, where no row stands, is moved
# to the middle of the pins that it connects before it is legalised: from where it was put, the
# nearest row could lie in another strip than its loads, 300 um of wire away
proc off_row_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  return $boxes
}

proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [$other getAvgXY] ok px py
        if {$ok} {
          set x [expr {$x + $px}]
          set y [expr {$y + $py}]
          incr count
        }
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# cells added since the floorplan (buffers of repair, the tree and scan) join the group whose
# region lies nearest to where they stand, so that legalizing moves them as little as it can
proc join_level_group {} {
  if {![info exists ::level_group]} {
    return
  }
  set block [ord::get_db_block]
  set off_row [off_row_boxes]
  set added {}
  foreach inst [$block getInsts] {
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || $fixed} {
      continue
    }
    if {![$inst isPlaced]} {
      lappend added $inst
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $off_row {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set centre [pin_centre $inst]
        if {[llength $centre] == 2} {
          lassign $centre x y
          $inst setLocation [expr {round($x)}] [expr {round($y)}]
        }
        break
      }
    }
    set nearest ""
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach box [$region getBoundaries] {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set distance [expr {$dx + $dy}]
        if {$nearest eq "" || $distance < $shortest} {
          set nearest $group
          set shortest $distance
        }
      }
    }
    $nearest addInst $inst
  }
  join_groups_by_neighbours $added [$block findGroup $::level_group]
}

# the functional constraints hold scan_en at 0, which hides its buffer tree from repair (sign-off
# then found 0.6 ns slews on it) and the shift paths from hold repair; the layout leaves it free
# the layout also works to slews of 180 ps, against the constraints' 200: sign-off derates slews by
# 5%, and read 207 ps on a hub net that this flow had left at 197
proc read_constraints {} {
  read_sdc $::env(SDC)
  foreach port [get_ports -quiet scan_en] {
    unset_case_analysis $port
  }
  set_max_transition 180 [current_design]
}

# repair keeps to the cells that synthesis may use: the platform bars its smallest sizes for pin
# access, and hold repair had turned port buffers into HB1xp67 delay cells whose 210 ps slews
# no later repair mended
proc bar_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7*}]
}

proc read_stage {stage} {
  global layout
  read_libraries
  read_db $layout/$stage.odb
  read_constraints
  set_layer_settings
  bar_cells
}

# the port budgets count from a register whose clock arrival is the mean, which the constraints'
# helper picks when they are read; once the tree and wires are in place they are read again, so
# that the pick sees the wires' delay
proc reread_constraints {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
  global layout
  write_db $layout/$stage.odb
  write_def $layout/$stage.def
}

proc core_free_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set area [expr {$area - [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  return $area
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isEndCap] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  return $area
}

# utilization by the specification's measure, core less macros, and over the rows that cells can use
proc report_stage {stage} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set cells [cell_area]
  set free [core_free_area]
  puts [format "figure %s row_utilization_pct %.2f" $stage [expr {100.0 * $cells / [row_area]}]]
  puts [format "figure %s die_um %.3f x %.3f" $stage [um [$die dx]] [um [$die dy]]]
  puts [format "figure %s core_um %.3f x %.3f" $stage [um [$core dx]] [um [$core dy]]]
  puts [format "figure %s cell_area_um2 %.1f" $stage $cells]
  puts [format "figure %s utilization_pct %.2f" $stage [expr {100.0 * $cells / $free}]]
  if {[spare_area] > 0} {
    report_spares $stage
  }
}

# every input but the clocks drives one buffer at its pin, held there for the rest of the flow, so
# that a partition's view shows that buffer's pin alone: timing-driven placement had moved the first
# buffer of a fill data input 56 um inside, and the view then gave the top 13.8 fF and a tighter slew
# limit at that pin. The port's wire stays whole, and the scan enable and test mode, which the
# port-buffer pass skips under case analysis, get theirs the same way
proc buffer_inputs_at_pins {buffer} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [dbu 0.5]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set held {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] in $clocks || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -buffer_cell $buffer -load_pins $loads -location [list [um $x] [um $y]] \
      -buffer_name port_buffer -net_name port_wire
    lappend held [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    $net setDoNotTouch 1
  }
  puts "figure input_buffers held [llength $held]"
  return $held
}

source $::env(FLOW_DIR)/lib/spares.tcl
