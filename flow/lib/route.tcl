proc routing_layers {direction} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
      continue
    }
    if {$direction eq "" || [$layer getDirection] eq $direction} {
      lappend layers $layer
    }
  }
  return $layers
}

# capacity, usage and overflow of one layer over gcells from the global router's grid
proc gcell_sum {layer columns rows} {
  set grid [[ord::get_db_block] getGCellGrid]
  set capacity 0
  set usage 0
  set overflow 0
  foreach i $columns {
    foreach j $rows {
      set cap [$grid getCapacity $layer $i $j]
      set use [$grid getUsage $layer $i $j]
      set capacity [expr {$capacity + $cap}]
      set usage [expr {$usage + $use}]
      set overflow [expr {$overflow + max(0, $use - $cap)}]
    }
  }
  return [list $capacity $usage $overflow]
}

proc index_range {count} {
  set indices {}
  for {set i 0} {$i < $count} {incr i} {
    lappend indices $i
  }
  return $indices
}

proc report_layer_overflow {stage} {
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [index_range [llength [$grid getGridX]]]
  set rows [index_range [llength [$grid getGridY]]]
  foreach layer [routing_layers ""] {
    lassign [gcell_sum $layer $columns $rows] capacity usage overflow
    if {$capacity > 0} {
      puts [format "figure %s overflow %s %d" $stage [$layer getName] [expr {round($overflow)}]]
    }
  }
}

# a horizontal cut runs across the level at one gcell row and is crossed by the vertical layers;
# the narrowest is the row inside the core where macros leave the least width to the cells, the
# busiest that with the highest share of its tracks in use
proc free_width {low high direction} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {$direction eq "horizontal" ? [$core dx] : [$core dy]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set start [expr {$direction eq "horizontal" ? [$box yMin] : [$box xMin]}]
    set end [expr {$direction eq "horizontal" ? [$box yMax] : [$box xMax]}]
    if {$start < $high && $end > $low} {
      set width [expr {$width - ($direction eq "horizontal" ? [$box getDX] : [$box getDY])}]
    }
  }
  return $width
}

proc report_cut_overflow {stage direction} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set core [$block getCoreArea]
  set layer_direction [expr {$direction eq "horizontal" ? "VERTICAL" : "HORIZONTAL"}]
  set lines [expr {$direction eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]
  set across [expr {$direction eq "horizontal" ? [$grid getGridX] : [$grid getGridY]}]
  set low [expr {$direction eq "horizontal" ? [$core yMin] : [$core xMin]}]
  set high [expr {$direction eq "horizontal" ? [$core yMax] : [$core xMax]}]
  set layers [routing_layers $layer_direction]
  set narrowest ""
  set busiest ""
  for {set k 0} {$k < [llength $lines] - 1} {incr k} {
    if {[lindex $lines $k] < $low || [lindex $lines $k+1] > $high} {
      continue
    }
    set width [free_width [lindex $lines $k] [lindex $lines $k+1] $direction]
    set capacity 0
    set usage 0
    foreach layer $layers {
      if {$direction eq "horizontal"} {
        lassign [gcell_sum $layer [index_range [llength $across]] $k] cap use
      } else {
        lassign [gcell_sum $layer $k [index_range [llength $across]]] cap use
      }
      set capacity [expr {$capacity + $cap}]
      set usage [expr {$usage + $use}]
    }
    if {$capacity == 0} {
      continue
    }
    if {$narrowest eq "" || $width < [lindex $narrowest 1] || ($width == [lindex $narrowest 1] && $usage > [lindex $narrowest 2])} {
      set narrowest [list $k $width $usage]
    }
    if {($busiest eq "" || $usage / $capacity > [lindex $busiest 1])} {
      set busiest [list $k [expr {$usage / $capacity}]]
    }
  }
  foreach {name cut} [list narrowest [lindex $narrowest 0] busiest [lindex $busiest 0]] {
    set position [um [lindex $lines $cut]]
    puts [format "figure %s %s_cut at_um %.2f free_width_um %.2f" $stage $name $position \
      [um [free_width [lindex $lines $cut] [lindex $lines $cut+1] $direction]]]
    foreach layer $layers {
      if {$direction eq "horizontal"} {
        lassign [gcell_sum $layer [index_range [llength $across]] $cut] capacity usage overflow
      } else {
        lassign [gcell_sum $layer $cut [index_range [llength $across]]] capacity usage overflow
      }
      if {$capacity > 0} {
        puts [format "figure %s %s_cut %s tracks %d used %d overflow %d" $stage $name \
          [$layer getName] [expr {round($capacity)}] [expr {round($usage)}] [expr {round($overflow)}]]
      }
    }
  }
}

# overflow and use of each layer over the gcells inside a box, such as a street or strip
proc report_box_overflow {stage name x0 y0 x1 y1} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set columns {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set center [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    if {$center >= [dbu $x0] && $center <= [dbu $x1]} {
      lappend columns $i
    }
  }
  set rows {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set center [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
    if {$center >= [dbu $y0] && $center <= [dbu $y1]} {
      lappend rows $j
    }
  }
  if {[llength $columns] == 0 || [llength $rows] == 0} {
    error "report_box_overflow: no gcell inside $name"
  }
  foreach layer [routing_layers ""] {
    lassign [gcell_sum $layer $columns $rows] capacity usage overflow
    if {$capacity > 0} {
      puts [format "figure %s region %s %s capacity %d used %d overflow %d" $stage $name [$layer getName] \
        [expr {round($capacity)}] [expr {round($usage)}] [expr {round($overflow)}]]
    }
  }
}
