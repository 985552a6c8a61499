# scan_en and test_mode are constants in the functional SDC, so the port buffering
# skipped them and repair_design would leave scan_en as one net to every scan flop.
# Freed, and given a port buffer each, both get buffer trees from repair_design.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${port}_port_buffer
}

# SRAM EDGE CELLS
# The edge cells end long nets on standard cell gates instead of macro pins and
# ports, and the antenna repair at global route put up to 40 diodes on one such net.
# Repeaters every 500 um keep each net within reach of a diode or two.
if {$::env(SRAM_EDGE)} {
  source [file join [file dirname [info script]] sram_edge.tcl]
  estimate_parasitics -placement
  repair_design -max_wire_length 500 -match_cell_footprint
}
