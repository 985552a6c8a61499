# CLOCKS
create_clock -name clk_core -period 13.333 [get_ports clk_core]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 32.552 [get_ports "lane_clk\[$lane\]"]
}
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.400 [get_clocks clk_core]
set_clock_uncertainty -setup 0.652 [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -setup 0.800 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode. Scan shift is off, and neither the reset synchronizers nor
# the SRAM selects are bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The flow writes this file out at synthesis, before the scan swap replaces the
# registers, so the crossing bounds start at clocks here.
set crossing_from_registers 0
source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# LANES
# Center-aligned DDR, valid 2.0 ns either side of every edge at the pins. Both
# edges are timed against the clock pin, with the half period (16.276 ns) less
# 2.0 as the maximum.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_frame\[$lane\]"]
  for {set bit [expr {24 * $lane}]} {$bit < 24 * $lane + 24} {incr bit} {
    lappend lane_inputs [get_ports "lane_data\[$bit\]"]
  }
  set_input_delay -clock lane_clk$lane -max 14.276 $lane_inputs
  set_input_delay -clock lane_clk$lane -min 2.0 $lane_inputs
  set_input_delay -clock lane_clk$lane -clock_fall -add_delay -max 14.276 $lane_inputs
  set_input_delay -clock lane_clk$lane -clock_fall -add_delay -min 2.0 $lane_inputs
}

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}[at_mean_arrival pclk] -max 16.0 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 20.0 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs

# GAIN PORT
set gain_outputs [get_ports {gain_atten* gain_strobe*}]
set_output_delay {*}[at_mean_arrival clk_core] -max 6.0 $gain_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $gain_outputs

# SCAN
# Chains 0 to 3 shift on the lane clocks, 4 on pclk and 5 to 12 on clk_core. A lane
# chain starts with falling-edge flops, so its input is timed against the falling edge.
for {set chain 0} {$chain < 13} {incr chain} {
  if {$chain < 4} {
    set clock lane_clk$chain
    set input_edge -clock_fall
  } elseif {$chain == 4} {
    set clock pclk
    set input_edge {}
  } else {
    set clock clk_core
    set input_edge {}
  }
  set period [get_property [get_clocks $clock] period]
  set scan_input [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}[at_mean_arrival $clock] {*}$input_edge -max [expr {0.40 * $period}] $scan_input
  set_input_delay {*}[at_mean_arrival $clock] {*}$input_edge -min 0.0 $scan_input
  set_output_delay {*}[at_mean_arrival $clock] -max [expr {0.50 * $period}] $scan_output
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $scan_output
}

# RESETS
# rst_n and presetn are asynchronous and reach only their reset synchronizers,
# which release in their own domains. Assertion is bounded by one period of the
# fastest clock each one clears, far inside the specified reset length.
set_max_delay -ignore_clock_latency 13.333 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
