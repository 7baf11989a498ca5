# antenna repair
# The margin of 30% covers the length that the detailed router adds over the
# global route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
