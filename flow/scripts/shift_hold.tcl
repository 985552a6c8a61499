# SHIFT HOLD
# The functional SDC holds scan_en and test_mode at 0, which hides the shift paths
# (Q to SCD, and the reset pins that test_mode passes straight to the flops). Their
# hold is repaired here under the shift SDC in a session of its own, since a port
# delay taken at the mean clock arrival cannot be replaced once read.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]
estimate_parasitics -placement

# The lane pins keep their functional window. Shift timing gives them a minimum
# input delay of 0 against the falling edge, and the delay cells that it would take
# (1.4 ns at ss) break the window's setup at ss.
source [file join [file dirname [info script]] netlist.tcl]
set block [ord::get_db_block]
set lane_nets {}
foreach bterm [$block getBTerms] {
  if {![regexp {^lane_(data|frame)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  lappend lane_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[is_buffer_master [[[$iterm getInst] getMaster] getName]]} {
      lappend lane_nets [[[[$iterm getInst] findITerm X] getNet] getName]
    }
  }
}
set_dont_touch [get_nets $lane_nets]

repair_timing_helper -hold
unset_dont_touch [get_nets $lane_nets]

# The lane pins are then repaired alone, with a small margin. Their shift hold
# misses were 40 ps at ff on the first routed run, and a small margin keeps the
# added delay well inside the 1.2 ns of setup slack that the functional window
# leaves at ss.
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement
# The Makefile takes this database as the clock tree stage's only if it was written.
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
