source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# the routed database of the frozen revision, whose cells stay as they are
read_libraries
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# every net wired on a layer that the change must leave alone is held as special wires, which the
# router treats as fixed and never moves, so that those layers keep every shape; nets on the free
# layers stay free, and the router may move them to make way
proc wired_above {wire layers} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set top [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
      set name [$top getName]
    } else {
      set name [[$shape getTechLayer] getName]
    }
    if {$name ni $layers} {
      return 1
    }
  }
  return 0
}

proc hold_as_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set free_layers $::env(ECO_FREE_LAYERS)
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[wired_above [$net getWire] $free_layers]} {
    lappend held [$net getName]
  }
}
foreach name $held {
  hold_as_special [$block findNet $name]
}
set file [open $layout/held_nets.txt w]
puts $file [join $held \n]
close $file
puts "figure metal_eco nets_held [llength $held]"

source $platform/setRC.tcl
set_routing_layers -signal M2-[lindex $free_layers end]
global_route -start_incremental

# the change: new nets and new connections of spare pins; a net that loses a pin, and a new net,
# is drawn anew, and a net that only gains one keeps its wires and gets a branch
set touched {}
set redrawn {}
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "metal eco: net $name exists already"
  }
  odb::dbNet_create $block $name
  lappend ::redrawn $name
  lappend ::touched $name
}

# spares and their tie nets are dont_touch, so each is released for its own edit and held again
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "metal eco: no cell $inst_name or net $net_name"
  }
  if {[$net isSpecial]} {
    error "metal eco: $net_name is wired on a layer that the change must leave alone"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held_nets {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held_nets $other
    }
  }
  if {$old ne "NULL"} {
    if {[$old isSpecial]} {
      error "metal eco: [$old getName] is wired on a layer that the change must leave alone"
    }
    $iterm disconnect
    lappend ::redrawn [$old getName]
    lappend ::touched [$old getName]
  }
  $iterm connect $net
  lappend ::touched $net_name
  foreach other $held_nets {
    $other setDoNotTouch 1
  }
  $inst setDoNotTouch $held_inst
}

proc eco_rename {inst_name name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name"
  }
  $inst rename $name
}

source $::env(ECO_PLAN)

foreach name [lsort -unique $redrawn] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set names [lsort -unique $touched]
set file [open $layout/eco_nets.txt w]
puts $file [join $names \n]
close $file
puts "figure metal_eco nets_changed [llength $names]"
puts "figure metal_eco nets_redrawn [llength [lsort -unique $redrawn]]"
if {[llength [$block getInsts]] != $cells_before} {
  error "metal eco: the cell count changed"
}

global_route -end_incremental
set drc_report $layout/metal_eco.drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer [lindex $free_layers end] -output_drc $drc_report -or_seed 1 -verbose 1

set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "figure metal_eco router_markers $markers"

# every changed net with two pins or more has its wires
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
write_def $layout/metal_eco_routed.def
if {[llength $unrouted] > 0} {
  error "metal eco: [llength $unrouted] nets left unrouted: [lrange $unrouted 0 9]"
}
if {$markers > 0} {
  error "metal eco: $markers routing violations, see $drc_report"
}
