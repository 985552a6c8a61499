# ANTENNAS
# The stock repair allows no overflow in its reroute, and one overflowing tile beside
# a macro then stopped the whole stage. Here overflow is allowed, and the detailed
# router clears what is left.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion

# DESIGN RULES AFTER THE DIODES
# Several diodes on one net broke the 0.75 ns slew limit at ss (305 pins, up to
# 1.03 ns, on the first routed run), so the rules are repaired once more and the
# changed nets routed again.
# In the flow's session the global-route estimate stopped here once with EST-0104
# (inconsistent parasitics state), which a separate session did not repeat, so the
# placement estimate stands in when it fails.
if {[catch {estimate_parasitics -global_routing} message]} {
  utl::warn FLW 967 "global-route parasitics after the diodes failed ($message), placement parasitics used"
  estimate_parasitics -placement
}
repair_design
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
