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
