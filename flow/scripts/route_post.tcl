# ANTENNAS
# The stock repair allows no overflow in its reroute, and one overflowing tile beside
# a macro then stopped the whole stage. Here overflow is allowed, and the detailed
# router clears what is left.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
