# antenna repair
# The margin of 30% covers the length that the detailed router adds over the
# global route.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion

# padding after the diodes
# repair_antennas legalizes its diodes without the cell padding and left two
# padded cells with a diode against them, so the placement is legalized again
# and the moved nets are routed afresh.
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
