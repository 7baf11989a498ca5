# margin routes for what the buffers leave
# An SRAM met3 pin in the middle of a face on the core edge is at least
# 156 um from any row, so the net of its last buffer runs that far on met3
# along the die margin and stays over the met3 side-area ratio (r41: addr0[5]
# of forward-metric RAM 0 and metric bank 1; more diodes or a buf_16 moved
# the excess to the neighbours, r44). Such a net is given guides that run
# along the margin on met1 and rise to met3 only in the pin's gcell, so that
# no long met3 is joined to the gate when met3 is etched.
proc gcell_span {lines low high} {
  set first 0
  set last 0
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {[lindex $lines $index] <= $low} { set first $index }
    if {[lindex $lines $index] <= $high} { set last $index }
  }
  return [list [lindex $lines $first] [lindex $lines [expr {$last + 1}]]]
}

proc margin_guide {net layer xs ys x1 y1 x2 y2} {
  lassign [gcell_span $xs [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]] left right
  lassign [gcell_span $ys [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]] bottom top
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $left $bottom $right $top] 0
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gcell [expr {[lindex $ys 1] - [lindex $ys 0]}]
set margin_nets 0
foreach name [antenna_pins $report] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  set pin_box ""
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "met3"} { set pin_box $rect }
  }
  if {$pin_box eq ""} continue
  set box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$box yMax] >= [$core yMax] - $row_height && [$pin_box yMax] >= [$box yMax] - $gcell} {
    set face [$pin_box yMax]
    set outer [expr {$face + $gcell}]
  } elseif {[$box yMin] <= [$core yMin] + $row_height && [$pin_box yMin] <= [$box yMin] + $gcell} {
    set face [$pin_box yMin]
    set outer [expr {$face - $gcell}]
  } else {
    continue
  }
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 2} continue
  lassign [$driver getAvgXY] valid driver_x driver_y

  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach layer {li1 met1 met2} {
    margin_guide $net $layer $xs $ys $driver_x $driver_y $driver_x $driver_y
  }
  margin_guide $net met2 $xs $ys $driver_x $driver_y $driver_x $outer
  margin_guide $net met1 $xs $ys $driver_x $face $pin_x $outer
  foreach layer {met1 met2 met3} {
    margin_guide $net $layer $xs $ys $pin_x $face $pin_x $outer
  }
  margin_guide $net met3 $xs $ys $pin_x [$pin_box yMin] $pin_x [$pin_box yMax]
  utl::info FLW 1004 "$name: [$net getName] routed along the die margin on met1"
  incr margin_nets
}
if {$margin_nets} {
  detailed_route {*}$route_args
  set report $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas_margin.log
  check_antennas -report_file $report
}
utl::info FLW 1005 "$margin_nets antenna nets routed along the die margin"
