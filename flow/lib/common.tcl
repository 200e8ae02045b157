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

# cells added since the floorplan join the group of the level's own cells, where it has one
proc join_level_group {} {
  set block [ord::get_db_block]
  set groups [$block getGroups]
  if {[llength $groups] == 0} {
    return
  }
  foreach inst [$block getInsts] {
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] isCore] && !$fixed} {
      [lindex $groups 0] addInst $inst
    }
  }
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
}
