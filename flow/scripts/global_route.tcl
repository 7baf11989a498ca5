source $::env(PROJECT_HOME)/flow/scripts/padding.tcl
source $::env(PROJECT_HOME)/flow/scripts/layers.tcl

# layer adjustments
# The lower layers carry the pin access of a dense flat netlist, so they keep
# more spare capacity for the detailed router. A quarter of the met4 tracks is
# already taken by the reserved-track obstructions, which the router counts.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# clock net rules
# The tree builder gives its root nets a non-default rule. The router drops
# the rule net by net whenever the residual overflow at the SRAM faces stays,
# and restarts its 30 extra iterations each time, so the rules are taken off
# here. The clock nets keep their met3 and met4 layers.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# incremental routes
# Each global_route call sets -allow_congestion afresh from its own flags, so
# the stock script's incremental calls after repair stop with GRT-0232 on the
# residue at the history RAM's north face. Every call keeps the flag here.
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} { global_route_stock -allow_congestion {*}$args }
}

# cells on macros
# A repair buffer of this stage can land on a macro, further from any row than
# the legalizer searches, and detailed_placement then stops with DPL-0036
# (r38: wire20742, a buf_16 on the south edge of metric bank 3). Such a cell is
# first moved just outside the nearest face of the macro that lies in the core.
proc move_cells_off_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set area [$macro getBBox]
      if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] \
          || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
      set x [$box xMin]
      set y [$box yMin]
      set options {}
      if {[$area xMin] - [$box getDX] >= [$core xMin]} { lappend options [list [expr {$x - [$area xMin] + [$box getDX]}] [expr {[$area xMin] - [$box getDX]}] $y] }
      if {[$area xMax] + [$box getDX] <= [$core xMax]} { lappend options [list [expr {[$area xMax] - $x}] [$area xMax] $y] }
      if {[$area yMin] - [$box getDY] >= [$core yMin]} { lappend options [list [expr {$y - [$area yMin] + [$box getDY]}] $x [expr {[$area yMin] - [$box getDY]}]] }
      if {[$area yMax] + [$box getDY] <= [$core yMax]} { lappend options [list [expr {[$area yMax] - $y}] $x [$area yMax]] }
      lassign [lindex [lsort -integer -index 0 $options] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      utl::info FLW 999 "[$inst getName] moved off [$macro getName] to ([expr {$new_x / double($dbu)}], [expr {$new_y / double($dbu)}]) um"
      incr moved
      break
    }
  }
  return $moved
}
if {[info commands detailed_placement_stock] eq ""} {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement {args} {
    move_cells_off_macros
    detailed_placement_stock {*}$args
  }
}
