# spare cells for changes in metal only: one cluster in every square of the grid that holds logic,
# placed at the middle of that logic; inputs tied low, outputs open

proc spare_logic {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore] || [$master isEndCap]} {
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match TIE* $name]}]
}

proc spare_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# squares of the grid with their logic cells' count, centre and share of cells under a pattern
proc spare_squares {pitch pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [dbu $pitch]
  array set count {}
  array set sum_x {}
  array set sum_y {}
  array set matched {}
  foreach inst [$block getInsts] {
    if {![spare_logic $inst]} {
      continue
    }
    lassign [spare_xy $inst] x y
    set key [expr {($x - [$core xMin]) / $step}],[expr {($y - [$core yMin]) / $step}]
    if {![info exists count($key)]} {
      set count($key) 0
      set sum_x($key) 0
      set sum_y($key) 0
      set matched($key) 0
    }
    incr count($key)
    incr sum_x($key) $x
    incr sum_y($key) $y
    if {$pattern ne "" && [string match $pattern [$inst getName]]} {
      incr matched($key)
    }
  }
  set squares {}
  foreach key [lsort -dictionary [array names count]] {
    lappend squares [list $key $count($key) [expr {$sum_x($key) / $count($key)}] \
      [expr {$sum_y($key) / $count($key)}] [expr {double($matched($key)) / $count($key)}]]
  }
  return $squares
}

proc spare_inst {master name x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a cluster's inputs share tie cells of at most four loads each, so that a change that takes a
# spare's input off its tie redraws only a short net; the flip-flops' scan enable is on
# the enable's net and their clock on the clock's, so that scan and the tree take them as they
# take every register. Gates and ties are dont_touch; flip-flops are not, since the tree builder
# refuses a dont_touch sink
proc spare_cluster {index mix x y clock enable tie} {
  set block [ord::get_db_block]
  set cluster [format "spare_c%03d" $index]
  set insts {}
  set loads {}
  set nets {}
  foreach {cell count} $mix {
    set kind [string tolower [lindex [split $cell _] 0]]
    for {set k 0} {$k < $count} {incr k} {
      set inst [spare_inst $cell ${cluster}_${kind}_$k $x $y]
      lappend insts $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock
        } elseif {$pin eq "SE"} {
          $iterm connect $enable
        } else {
          lappend loads $iterm
        }
      }
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $loads]} {incr first 4} {
    set inst [spare_inst $tie ${cluster}_tielo_$ties $x $y]
    set net [odb::dbNet_create $block ${cluster}_tie_$ties]
    [$inst findITerm L] connect $net
    foreach iterm [lrange $loads $first [expr {$first + 3}]] {
      $iterm connect $net
    }
    lappend insts $inst
    lappend nets $net
    incr ties
  }
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return $insts
}

proc insert_spares {} {
  global spare_pitch spare_min_cells spare_mix spare_large_mix spare_large_pattern spare_large_share spare_clock
  set clock [port_net $spare_clock]
  set enable [port_net scan_en]
  set index 0
  set large 0
  set spares {}
  foreach square [spare_squares $spare_pitch $spare_large_pattern] {
    lassign $square key count x y share
    if {$count < $spare_min_cells} {
      continue
    }
    set mix $spare_mix
    if {$spare_large_pattern ne "" && $share >= $spare_large_share} {
      set mix $spare_large_mix
      incr large
    }
    lappend spares {*}[spare_cluster $index $mix $x $y $clock $enable TIELOx1_ASAP7_75t_R]
    incr index
  }
  puts "figure spares clusters $index large $large cells [llength $spares]"
  return $spares
}

# every logic cell's distance to the nearest cluster, taken at the middle of the cluster's cells
proc report_spares {stage} {
  set block [ord::get_db_block]
  array set sum_x {}
  array set sum_y {}
  array set count {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
      continue
    }
    lassign [spare_xy $inst] x y
    if {![info exists count($cluster)]} {
      set count($cluster) 0
      set sum_x($cluster) 0
      set sum_y($cluster) 0
    }
    incr count($cluster)
    incr sum_x($cluster) $x
    incr sum_y($cluster) $y
  }
  set centres {}
  set cells 0
  foreach cluster [array names count] {
    lappend centres [list [expr {$sum_x($cluster) / $count($cluster)}] [expr {$sum_y($cluster) / $count($cluster)}]]
    incr cells $count($cluster)
  }
  set farthest 0
  set logic 0
  foreach inst [$block getInsts] {
    if {![spare_logic $inst]} {
      continue
    }
    incr logic
    lassign [spare_xy $inst] x y
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
    }
  }
  puts [format "figure %s spare_clusters %d" $stage [llength $centres]]
  puts [format "figure %s spare_cells %d" $stage $cells]
  puts [format "figure %s spare_area_um2 %.1f" $stage [spare_area]]
  puts [format "figure %s spare_farthest_logic_um %.1f" $stage [um $farthest]]
}
