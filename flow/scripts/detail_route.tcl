# clock trunks on met3 and met4
# The extra iterations that remove overflow route nets again on every layer,
# and in r26 they put clk launch trunks on met2 and met1 (segments of up to
# 1,049.92 um). The trunks are routed first on their own, with their long met1
# and met2 guides lifted to met3 and met4. The other nets are then routed with
# the trunks left out and one track held under each trunk guide, and the trunk
# guides go back in before the router starts.
source $::env(PROJECT_HOME)/flow/scripts/global_route.tcl
source $::env(PROJECT_HOME)/flow/scripts/clock_trunks.tcl
pin_access
hold_clock_trunks
global_route_stock {*}$::env(GLOBAL_ROUTE_ARGS)
restore_clock_trunks
