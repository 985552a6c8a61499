# ANTENNAS
# The stock repair allows no overflow in its reroute, and one overflowing tile beside
# a macro then stopped the whole stage. Here overflow is allowed, and the detailed
# router clears what is left.
# With the global-route parasitics of the stage loaded, the repair stopped once
# after its last round with EST-0104 (inconsistent parasitics state), so the
# placement estimate is loaded first, and a stop after the diodes are in is only
# reported. check_antennas below and sign-off judge the result.
estimate_parasitics -placement
if {[catch {repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
  utl::warn FLW 967 "antenna repair stopped: $message"
}

# DESIGN RULES AFTER THE DIODES
# Several diodes on one net broke the 0.75 ns slew limit at ss (305 pins, up to
# 1.03 ns, on the first routed run), so the rules are repaired once more and the
# changed nets routed again.
if {[catch {estimate_parasitics -placement; repair_design} message]} {
  utl::warn FLW 968 "design-rule repair after the diodes stopped: $message"
}
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
