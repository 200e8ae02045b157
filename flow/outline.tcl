# partition outlines from the base netlists' cell areas after scan, and the top around them
source $::env(FLOW_DIR)/lib/common.tcl

set utilization 0.52
set core_margin 1.08
set row 0.27
set site 0.054

# channels of the top: strips along the west, north and south edges, the street between banks 0 and 1
set west_strip 10.0
set north_strip 10.0
set south_strip 9.984
set street 9.96

# the street west of the hub takes the west fill bus down to bank 1 and the L2 link's turns into the
# hub, so it is as wide as a channel may be; the east street takes only the east fill bus
set west_hub_street 10.0
set east_hub_street 8.0

# the bank's hub edge keeps its ends free: the hub's L2 pins face the street, and the corner
set street_gap 8.0
set end_gap 2.0

proc level_area {file} {
  source $file
  return [list $cell_area $macro_area]
}

lassign [level_area $::env(BANK_AREA)] bank_cells bank_macros
lassign [level_area $::env(HUB_AREA)] hub_cells hub_macros
set bank_core_area [expr {$bank_macros + $bank_cells / $utilization}]
set hub_core_area [expr {$hub_macros + $hub_cells / $utilization}]

# a bank height of 0.024 um past a multiple of the M4 pitch keeps the pins of mirrored banks on the top's
# tracks
set best ""
for {set tracks 1800} {$tracks < 2400} {incr tracks} {
  set bank_height [expr {0.048 * $tracks + 0.024}]
  set bank_rows [expr {$row * floor(($bank_height - 2 * $core_margin) / $row)}]
  set bank_width [snap_up [expr {$bank_core_area / $bank_rows + 2 * $core_margin}] $site]
  set hub_height [expr {2 * $bank_height + $street}]
  set hub_rows [expr {$row * floor(($hub_height - 2 * $core_margin) / $row)}]
  set hub_width [snap_up [expr {$hub_core_area / $hub_rows + 2 * $core_margin}] $site]
  set hub_x [expr {$west_strip + $bank_width + $west_hub_street - 0.144}]
  set hub_x [snap_up $hub_x 0.144]
  # the top's core is whole sites and rows, the east banks flush with its east edge and the
  # north strip no wider than its share
  set width [snap_up [expr {$hub_x + $hub_width + $east_hub_street + $bank_width}] $site]
  set east_x [expr {$width - $bank_width}]
  set height [expr {$row * floor(($south_strip + $hub_height + $north_strip) / $row)}]
  set error [expr {abs($width / $height - 4.0 / 3.0)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $bank_height $bank_width $hub_height $hub_width $hub_x $east_x $width $height]
  }
}
lassign $best error bank_height bank_width hub_height hub_width hub_x east_x width height
set north_strip [expr {$height - $south_strip - $hub_height}]

proc round3 {values} {
  set rounded {}
  foreach value $values {
    lappend rounded [format %.3f $value]
  }
  return $rounded
}

proc core_of {width height margin} {
  return [round3 [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]]
}

proc predicted {cells macros width height margin} {
  set rows [expr {$::row * floor(($height - 2 * $margin) / $::row)}]
  set core [expr {($width - 2 * $margin) * $rows}]
  return [expr {100.0 * $cells / ($core - $macros)}]
}

# the top's rows stop four rows short of the north and south edges: from the edge, the first rail's
# via stacks stood beside the edge pins on M3 and broke its end-of-line and corner spacing
set top_inset [expr {4 * $::row}]

set bank_y0 $south_strip
set bank_y1 [expr {$south_strip + $bank_height + $street}]
set plan [dict create \
  bank_die [round3 [list 0 0 $bank_width $bank_height]] \
  bank_core [core_of $bank_width $bank_height $core_margin] \
  hub_die [round3 [list 0 0 $hub_width $hub_height]] \
  hub_core [core_of $hub_width $hub_height $core_margin] \
  top_die [round3 [list 0 0 $width $height]] \
  top_core [round3 [list 0 $top_inset $width [expr {$height - $top_inset}]]] \
  bank_height [round3 $bank_height] \
  street $street \
  street_gap $street_gap \
  end_gap $end_gap \
  west_strip $west_strip \
  north_strip [round3 $north_strip] \
  south_strip $south_strip \
  hub_origin [concat [round3 [list $hub_x $south_strip]] R0] \
  bank_origins [list \
    0 [concat [round3 [list $west_strip $bank_y1]] R0] \
    1 [concat [round3 [list $west_strip $bank_y0]] MX] \
    2 [concat [round3 [list $east_x $bank_y1]] MY] \
    3 [concat [round3 [list $east_x $bank_y0]] R180]]]

foreach file [split [string trim $::env(OUTPUTS)]] {
  set out [open $file w]
  puts $out "set plan {$plan}"
  close $out
}

puts [format "figure outline tl1_bank die_um %.3f x %.3f core_um %.3f x %.3f predicted_utilization_pct %.2f" \
  $bank_width $bank_height [expr {$bank_width - 2 * $core_margin}] [expr {$bank_height - 2 * $core_margin}] \
  [predicted $bank_cells $bank_macros $bank_width $bank_height $core_margin]]
puts [format "figure outline tl1_hub die_um %.3f x %.3f core_um %.3f x %.3f predicted_utilization_pct %.2f" \
  $hub_width $hub_height [expr {$hub_width - 2 * $core_margin}] [expr {$hub_height - 2 * $core_margin}] \
  [predicted $hub_cells $hub_macros $hub_width $hub_height $core_margin]]
puts [format "figure outline naartjie_tl1 die_um %.3f x %.3f aspect %.3f" $width $height [expr {$width / $height}]]
