# SHIFT HOLD
# The functional SDC holds test_mode at 0, which hides the reset pins that test_mode
# passes straight to the flops, and times the scan paths under the functional
# budgets. Hold is repaired here under the shift SDC in a session of its own, since
# a port delay taken at the mean clock arrival cannot be replaced once read.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]
estimate_parasitics -placement

# The lane pins have the functional window in both modes, so the repair that
# func made at the clock tree stage already covers them.
repair_timing_helper -hold
detailed_placement
check_placement
# The Makefile takes this database as the clock tree stage's only if it was written.
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
