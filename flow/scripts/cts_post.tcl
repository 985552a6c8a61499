source [file join [file dirname [info script]] sram_clocks.tcl]
global_connect

# TIMING REPAIR ON THE BUILT TREE
# The SDC is read again with the tree built, so that port budgets count from the clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
