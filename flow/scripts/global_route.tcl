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
