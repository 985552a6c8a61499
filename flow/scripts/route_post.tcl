# ANTENNAS
# The stock repair allows no overflow in its reroute, and one overflowing tile beside
# a macro then stopped the whole stage. Here overflow is allowed, and the detailed
# router clears what is left.
# With the global-route parasitics of the stage loaded, the repair stopped after its
# last round with EST-0104 (inconsistent parasitics state) on the trunk tree, so the
# placement estimate is loaded first. A stop once the diodes are in is reported, and
# check_antennas below and sign-off judge the result.
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    lappend fixed $inst
  }
}
estimate_parasitics -placement
if {[catch {repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
  utl::warn FLW 967 "antenna repair stopped: $message"
}

# The repair leaves every cell whose net gets a diode PLACED, fixed cells too, so the
# cells fixed before it (trunk buffers, SRAM edge cells, port buffers) are fixed again.
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
